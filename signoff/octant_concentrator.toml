include = ["signoff/octant_concentrator.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# the flow's work folder; -D build=... judges another run
[vars]
build = "build/flow"

[files]
synth = "$build/results/sky130hd/octant_concentrator/base/1_2_yosys.v"
odb = "$build/results/sky130hd/octant_concentrator/eco/6_final.odb"
gds = "$build/results/sky130hd/octant_concentrator/eco/6_final.gds"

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

# hand-off text views: make views writes them to build/handoff from the final database, and views/
# and doc/ hold the committed copies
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
