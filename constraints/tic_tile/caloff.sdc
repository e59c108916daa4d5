# The tile is always-on and the master copy can still refresh it with the
# region off, so this mode is timed exactly as func.
source [file join [file dirname [file normalize [info script]]] func.sdc]
