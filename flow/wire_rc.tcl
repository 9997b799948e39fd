# ----------------------------------------------------------------------------
# wire_rc.tcl : wire and via resistance for estimates and extraction
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform gives each via a tenth of the kit's resistance, which the
# extraction then takes as well. The kit's values (per cut, in kohm) are set
# again, as sign-off uses them.
set_layer_rc -via Via1    -resistance 20.0e-3
set_layer_rc -via Via2    -resistance 20.0e-3
set_layer_rc -via Via3    -resistance 20.0e-3
set_layer_rc -via Via4    -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3
