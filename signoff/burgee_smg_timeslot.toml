include = "signoff/burgee_smg.toml"
name = "burgee_smg-timeslot"

# one slot job in a timeslot of 51,840 cycles (864 chips at 60 cycles each), from the clock edge
# that launches the job's first word
[power]
workload = "test=timeslot"
from_ns = 618.45
to_ns = 675575.25

# recorded before and after, with no bound
[[goal]]
figure = "timeslot_power_mw"
value = "power_mw"
