# Flow settings with signals allowed on every layer
source [file dirname [file normalize [info script]]]/../../../../flow/crq/setup.tcl
set signal_layers M1-M9
