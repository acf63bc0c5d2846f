`verilator_config
// scan_in is read only after the chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/nbrx.sv" -match "*'scan_in'*"
