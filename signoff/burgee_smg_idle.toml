include = "signoff/burgee_smg.toml"
name = "burgee_smg-idle"

# the same run from the edge that takes the page's release to the end of the timeslot
[power]
workload = "test=timeslot"
from_ns = 59546.97
to_ns = 675575.25

# idle power at most 5% of the workload's, bounded here at 5% of the workload target
[[goal]]
figure = "idle_power_mw"
value = "power_mw"
max = 5.64
