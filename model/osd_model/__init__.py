"""Reference model of the overlay engine."""
