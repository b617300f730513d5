# flow/config.mk with the signal layers opened up to TopMetal2, which check_floorplan.py must refuse
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export FASTROUTE_TCL = flow/fastroute.tcl
