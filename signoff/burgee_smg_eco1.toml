include = "signoff/burgee_smg.limits.toml"
name = "burgee_smg-eco1"
design = "$eco/design.json"
patience = 4

# make eco-rtl writes the revision's design description, with the patched RTL and bench, into $eco
[vars]
eco = "build/eco1"
start = "build/flow/final.odb"
platform = "build/platform/sky130hd"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# The ECO joins spare gates on the release's final database by metal alone, so the base layers,
# the pins and the outline stay as they are.
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the twelve nets that the ECO reconnects, and no other
[[goal]]
figure = "nets_rerouted"
max = 12

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Capture cycles are issued by the tester at its scan rate, like the shift cycles between them,
# and the ports keep the tester's budget of scan shift.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# the layout is made with the run-time LEF, which adds antenna gate areas to the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

# the layout is made with the run-time LEF, which adds antenna gate areas to the input pins
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low and leaves scan_in unread"

# The macros' Liberty asks for a 0.04 ns transition on address and mask pins, which no cell of
# the kit can drive at any corner; the SDC's limit holds them instead.
[[timing.macro_pin]]
name = ["resp*.u_resp/u_macro/addr0*", "resp*.u_resp/u_macro/addr1*", "resp*.u_resp/u_macro/wmask0*",
        "gram_sram*.u_gram/u_macro/addr0*", "gram_sram*.u_gram/u_macro/addr1*", "gram_sram*.u_gram/u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is below what any kit cell drives"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments on different clock branches, open while the clock is low"

[[allow]]
what = "unread_input"
names = ["job_data[23]"]
reason = "bit 23 is an ignored field in both the header and the code words"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test mode bypasses both reset synchronizers; the tester drives the resets as inputs that the capture mode times against clk, with recovery and removal"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset, asserted asynchronously and released by its two-stage synchronizer on the ring clock"

[[crossing]]
scheme = "reset"
from = ["u_cfg_ring.ring_reset_sync.release_sync.stage2"]
reason = "the ring domain's released reset, taken into the core through a two-stage synchronizer to trigger a capture when the ring reset ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.update_toggle", "u_cfg_ring.status_toggle"]
reason = "the update toggle into the core and the status toggle back into the ring, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.cfg"]
reason = "the configuration is stable for a ring cycle after each update, and the core copies it when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.cfg_core", "u_cfg_ring.snapshot"]
reason = "the status snapshot is held in the core from each capture, and the ring loads it when the synchronized status toggle changes"

# views
# make eco-signoff builds the revision's views into $eco/views from the ECO's database. The
# abstract and the SDCs must equal release 1.2's; the Liberty views are the revision's own.
[[rebuilt]]
committed = "views/burgee_smg.lef"
built = "$eco/views/burgee_smg.lef"

[[rebuilt]]
committed = "views/eco1/burgee_smg_*.lib"
built = "$eco/views/burgee_smg_*.lib"

[[rebuilt]]
committed = "views/burgee_smg_*.sdc"
built = "$eco/views/burgee_smg_*.sdc"
