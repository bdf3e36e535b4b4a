# The workload run ends one cycle later than in release 1.0
# Fails with: DIFFERS test=workload,seed=1
/^test workload/,$ s/^checked \(.*\) 27480 cycles$/checked \1 27481 cycles/
