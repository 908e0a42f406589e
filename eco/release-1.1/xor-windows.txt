# The 10 um windows of the die (column, row) where release 1.1's top GDS may
# differ from release 1.0's: those that the first XOR of the ECO's layout
# found (runs/eco-1.1-xor-windows.txt). make eco-compare fails on any other.
19 0
20 0
20 1
20 2
20 3
20 4
21 3
21 4
21 5
21 6
21 7
21 8
21 9
22 4
23 4
24 4
