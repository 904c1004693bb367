# Global-route guides of a build

source flow/common.tcl
load_stage route_global 0
write_guides $::env(GUIDE_FILE)
