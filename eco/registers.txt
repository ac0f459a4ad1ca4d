# Registers whose next state the patch changes, with the pins to carry
u_select.g_port[[]*[]].u_port.slot_fits_done[[]*[]]$_DFFE_PP0P_   D
