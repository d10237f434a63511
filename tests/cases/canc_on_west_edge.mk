PINS_WEST = conv_tx_* conv_rx_* bus_in_* canc_*
PINS_EAST = bus_out_*
