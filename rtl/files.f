rtl/common/atw_sync_bits.v
rtl/common/atw_reset_sync.v
rtl/common/atw_sync_pulse.v
rtl/common/atw_async_fifo.v
rtl/common/atw_ram_sdp.v
rtl/top/atw_time.v
rtl/top/atw_stats.v
rtl/top/atw_regs.v
rtl/top/atw_mdio.v
rtl/top/atwater_top.v
