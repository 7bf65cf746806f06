`verilator_config
lint_off -file "*sky130_sram_2kbyte_1rw1r_32x512_8.v"
lint_off -rule UNUSEDSIGNAL -file "*sram_512x32.sv" -match "*macro_dout0*"
