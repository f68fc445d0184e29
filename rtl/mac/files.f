rtl/mac/eth_crc32.v
rtl/mac/eth_mac_event_bridge.v
rtl/mac/eth_mac_config_sync.v
rtl/mac/eth_mac_arp_sync.v
rtl/mac/eth_mac_tx.v
rtl/mac/eth_mac_rx.v
rtl/mac/eth_mac.v
