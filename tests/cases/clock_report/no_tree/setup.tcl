# Flow settings, unchanged
source [file dirname [file normalize [info script]]]/../../../../flow/crq/setup.tcl
