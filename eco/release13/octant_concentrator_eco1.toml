include = ["signoff/octant_concentrator.limits.toml", "signoff/power_sources.toml"]
patience = 4

# Release 1.3: status word 3 bit 30 (history full) as an ECO on release 1.2's routed database.
# The design and bench are the patched copy that make eco1-source writes, and files.synth is that
# copy's synthesis, so that equivalence proves the ECO netlist against the new RTL.
design = "build/eco1/src/design.json"

[vars]
build = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/flow/results/sky130hd/octant_concentrator/base/1_2_yosys.v"
odb = "$build/results/sky130hd/octant_concentrator/eco1/6_final.odb"
gds = "$build/results/sky130hd/octant_concentrator/eco1/6_final.gds"

# Release 1.2's routed database is the start. Only the ECO's cells and nets may differ from it.
[frozen]
start = "$build/results/sky130hd/octant_concentrator/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met1", "via", "met2", "via2", "met3", "via3", "met4"]
except = [
  # clock_tree: the new capture flop on status_word[30]'s leaf
  "u_config.u_status.word3_history_full$_DFFE_PP_",
  # placement: release 1.2's next-state gates of status_word[30], left without a load and swept
  "u_config.u_status._349_", "u_config.u_status._350_",
  # layers: the new nets, and their old output nets, gone with the swept gates
  "eco1_net_0", "eco1_net_1", "eco1_net_2", "eco1_net_3", "eco1_net_4", "eco1_net_5",
  "u_config.u_status._014_", "u_config.u_status._173_",
  # layers: nets that gained or lost a pin (cone inputs, the swept gates' inputs, written_count[6], the clock
  # leaf, the scan enable leaf and the chain hop that the new flop joins)
  "clknet_eco_split_62", "net6378", "status_word[30]", "u_config.u_status._037_", "u_config.u_status.grant_delay[2]",
  "u_config.u_status.net6224", "u_config.u_status.net9711", "u_config.u_status.next_word[0]",
  "u_config.u_status.next_word[1]", "u_config.u_status.next_word[2]", "u_config.u_status.next_word[3]",
  "u_config.u_status.word4[30]", "u_config.u_status.word4[31]", "u_history.u_queue.written_count[6]",
  # layers: held nets whose met1 lay over a new cell's pins, routed again
  "net5428", "record_raw[197]", "u_link1.net4610",
]
reason = "Release 1.3 adds one capture flop and five gates and sweeps the two gates of status_word[30]'s old next-state logic (runs/18_history_full_eco.rst). The new flop hangs from status_word[30]'s clock leaf and joins chain 12 ahead of status_word[31]. Only the nets whose pins changed, and three held nets whose met1 lay over a new cell's pins, were routed again; every other wire is held."

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 30

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: run-time LEF copies with antenna gate areas, quiet bench models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = [
  "u_history/u_bank*/u_macro/addr0", "u_history/u_bank*/u_macro/addr1", "u_history/u_bank*/u_macro/wmask0",
  "u_readout/u_buffer/u_macro/addr0", "u_readout/u_buffer/u_macro/addr1", "u_readout/u_buffer/u_macro/wmask0",
  "u_clusters/u_delay/u_ram/u_macro/addr0", "u_clusters/u_delay/u_ram/u_macro/addr1",
  "u_clusters/u_delay/u_ram/u_macro/wmask0",
]
reason = "the SRAMs' Liberty gives the address and mask pins a 0.04 ns transition limit, which no cell of the kit meets; they are held to the SDC's limit"

# crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_link*.u_writer.write_gray", "u_link*.u_writer.link_down", "u_link*.link_down_seen",
  "u_readout.u_writer.write_pointer_gray", "u_readout.u_writer.flush_request",
  "u_readout.u_reader.read_pointer_gray", "u_readout.u_reader.flush_needed", "u_readout.u_reader.flush_done",
]
reason = "Gray write and read pointers and the link and readout reset handshake flags, each through a sync_bits pair of its receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_link*.u_writer.storage_words"]
reason = "link storage words, read on core_clk only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ro_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through the reset_sync of its clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ro_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "in test mode each reset pin drives its domain through the reset_sync bypass, and the pins stay deasserted during shift"

# scan: flops swapped after the floorplan, chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan flop and stitches sixteen chains; the RTL ties scan_out low, reads no scan_in, and takes scan_en only at the clock gates"

# hand-off text views of release 1.3: make views writes them to build/handoff from the ECO's
# database, and views/ and doc/ hold the committed copies
[[rebuilt]]
committed = "views/octant_concentrator.lef"
built = "build/handoff/octant_concentrator.lef"

[[rebuilt]]
committed = "views/octant_concentrator_*.lib"
built = "build/handoff/octant_concentrator_*.lib"

[[rebuilt]]
committed = "views/octant_concentrator_*.sdc"
built = "build/handoff/octant_concentrator_*.sdc"

[[rebuilt]]
committed = "doc/hold_buffers.rst"
built = "build/handoff/hold_buffers.rst"
