rtl/bridge/atw_bridge.v
rtl/bridge/atw_bridge_top.v
rtl/bridge/atw_fx3_reset.v
rtl/bridge/atw_reg_master.v
rtl/buf/atw_buf_arbiter.v
rtl/buf/atw_buf_fifo.v
rtl/buf/atw_buf_freelist.v
rtl/buf/atw_buf_port.v
rtl/buf/atw_buf_ram.v
rtl/buf/atw_buf_row.v
rtl/buf/atw_buf_store.v
rtl/buf/atw_buffer.v
rtl/common/atw_async_fifo.v
rtl/common/atw_fifo_hold.v
rtl/common/atw_ram_sdp.v
rtl/common/atw_reset_sync.v
rtl/common/atw_sync_bits.v
rtl/common/atw_sync_pulse.v
rtl/common/atw_skid.v
rtl/lookup/atw_lookup.v
rtl/lookup/atw_lookup_fdb_set.v
rtl/lookup/atw_lookup_flow_hash.v
rtl/lookup/atw_lookup_parser.v
rtl/lookup/atw_lookup_path_hash.v
rtl/lookup/atw_lookup_table.v
rtl/rx/atw_rx_arbiter.v
rtl/rx/atw_rx_clock_monitor.v
rtl/rx/atw_rx_fifo_ram.v
rtl/rx/atw_rx_mac.v
rtl/rx/atw_rx_path.v
rtl/rx/atw_rx_port.v
rtl/rx/atw_rx_rgmii.v
rtl/top/atw_clocks.v
rtl/top/atw_mdio.v
rtl/top/atw_regs.v
rtl/top/atw_resets.v
rtl/top/atw_stats.v
rtl/top/atw_time.v
rtl/tx/atw_egress_path.v
rtl/tx/atw_egress_port.v
rtl/tx/atw_rgmii_tx.v
rtl/tx/atw_tx_mac.v
rtl/tx/atw_tx_rewrite.v
rtl/tel/atw_tel_hash_bin.v
rtl/tel/atw_tel_hash_bloom_bin.v
rtl/tel/atw_tel_hash_bloom_dig.v
rtl/tel/atw_tel_hash_bloom_key.v
rtl/tel/atw_tel_hash_digest.v
rtl/tel/atw_tel_hash_table.v
rtl/tel/atw_digest.v
rtl/tel/atw_digest_top.v
rtl/tel/atw_tel_meta.v
rtl/tel/atw_tel_capture.v
rtl/tel/atw_tel_stage.v
rtl/tel/atw_report.v
rtl/top/atwater_top.v
