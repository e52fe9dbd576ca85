`verilator_config

// kit cell models and the SRAM model are not ours to lint
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*tb/models/*"

// scan inputs are unread in RTL because the flow stitches the chains after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/orbg_top.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/orbg_tile.sv" -match "*'scan_in'*"

// the column store names the context of each finished load, which the top does not need because loads follow codeword order
lint_off -rule UNUSEDSIGNAL -file "*rtl/orbg_top.sv" -match "*'load_done_context'*"

// each entry of the result FIFO is written on a gated clock of its own
lint_off -rule MULTIDRIVEN -file "*rtl/orbg_egress_fifo.sv" -match "*u_fifo.storage'*"
