`verilator_config
// Byte addresses are word aligned, so the two low bits are not decoded
lint_off -rule UNUSEDSIGNAL -file "*tap_regs.sv" -match "*reg_addr*"
// Unused handshake and load outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY
