`verilator_config
// ============================================================================
// lint.vlt  Lint waivers for the full-design lint
// ============================================================================

// primitive models are behavioural, with delays and blocking clocks; their
// unknown delays are waived on the command line, since ZERODLY is reported
// before the configuration file applies
lint_off -file "*/sim/models/*"

// power-up values of flip-flops without a reset are intended
lint_off -rule PROCASSINIT -file "*/rtl/common/sync_pulse.v"
lint_off -rule PROCASSINIT -file "*/rtl/system/power_on_reset.v"
lint_off -rule PROCASSINIT -file "*/rtl/mac/eth_mac_arp_sync.v"
lint_off -rule PROCASSINIT -file "*/rtl/frontend/fe_frame_parser.v"
lint_off -rule PROCASSINIT -file "*/rtl/frontend/packet_builder.v"
