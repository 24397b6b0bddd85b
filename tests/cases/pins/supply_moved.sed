# Bad case for the top's supply pin check, on a copy of the outline's supply
# table: the first VDD port moves to TopMetal1 and the last VSS port is gone.
0,/^VDD TopMetal2 /s//VDD TopMetal1 /
$d
