# ==========================================================================
# unconstrained.sdc : miso register cut from spi_sck
# ==========================================================================

set_disable_timing [get_cells {u_spi_slave\/_001_}]
