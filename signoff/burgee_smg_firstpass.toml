include = "signoff/burgee_smg.toml"
name = "burgee_smg-firstpass"

# the first pass of the timeslot run's slot, while the convolver, the elements and the crossbar
# all run, from the cycle after the slot start to the end of the pass; static IR drop is taken at
# this power as well as at the workload's
[power]
workload = "test=timeslot"
from_ns = 1139.25
to_ns = 14146.23
