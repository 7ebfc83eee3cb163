source flow/settings.tcl
set signal_layers {Metal1 TopMetal2}
