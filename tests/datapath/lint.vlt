`verilator_config

// the record bus is shared, and each unit reads only its own fields of it
lint_off -rule UNUSEDSIGNAL -file "*.sv" -match "*'record_raw'*"
lint_off -rule UNUSEDSIGNAL -file "*l1_summer.sv" -match "*'record_crossing'*"

// the wrapper leaves the unused read data of port 0 open
lint_off -rule UNUSEDSIGNAL -file "*sram_256x32.sv" -match "*'macro_dout0'*"
