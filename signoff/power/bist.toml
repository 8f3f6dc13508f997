# Power from the memory test at power-up
# The run prints no traffic figures, so the window is given in ns. It lies
# inside the first March C- pass of test=bist, which runs from 24,272 to
# 113,448 ns, with 1.5 us kept clear at the start and 2.5 us at the end.
# A shift of the test moves the window off it, and the handoff's own check
# then refuses a macro power below the full-load run's.
[power]
mode = "func"
workload = "test=bist"
from_ns = 25800
to_ns = 110900
