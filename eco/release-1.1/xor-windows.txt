# The 10 um windows of the die (column, row) where release 1.1's top GDS may
# differ from release 1.0's: those that the XOR of the ECO's layout, with
# both its parts, found (runs/eco-1.1-xor-windows.txt). make eco-compare fails on any other.
19 0
20 0
20 1
20 2
20 3
20 4
20 5
20 6
20 7
20 8
21 3
21 4
21 5
21 6
21 7
21 8
21 9
22 4
22 7
22 8
23 4
23 7
23 8
23 9
24 4
24 8
24 9
24 10
25 9
