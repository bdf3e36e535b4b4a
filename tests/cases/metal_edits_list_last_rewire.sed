# Edit list without its last rewiring (the last disconnect and connect), so one register keeps its old logic
# Fails with: the edited layout differs from the patched netlist at 1 points
:a
$d
N
2,2ba
P
D
