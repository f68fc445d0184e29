rtl/common/secded_encode.v
rtl/common/secded_decode.v
rtl/common/vote3.v
rtl/common/tmr_register_copy.v
rtl/common/tmr_register.v
rtl/common/sync_bit.v
rtl/common/sync_vote.v
rtl/common/reset_sync.v
rtl/common/sync_pulse.v
rtl/common/sync_bus.v
rtl/common/ram_sdp.v
rtl/common/ram_sdp_dc.v
rtl/common/ram_lut_dc.v
rtl/common/ecc_ram_sdp.v
rtl/common/frame_fifo_async.v
rtl/common/record_fifo_async.v
