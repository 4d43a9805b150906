yosys -import
set liberty $::env(RING_LIBERTY)

# the flow's dont-use cells
set dont_use {-dont_use *lpflow* -dont_use *probe* -dont_use *edf*}

read_liberty -lib $liberty
read_verilog {*}$::env(RING_SOURCES)
hierarchy -check -top cfg_ring
synth -top cfg_ring -flatten

# mapping
dfflibmap -liberty $liberty {*}$dont_use
abc -liberty $liberty {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
opt_clean -purge

# Icarus's SDF reader cannot find an instance whose name holds an escaped divider, as the clock and
# reset multiplexers kept from the RTL's hierarchy do, so every such cell takes a plain name.
yosys rename -hide c:*.*

check -assert -mapped
stat -liberty $liberty
write_verilog -noattr $::env(RING_NETLIST)
