# TEST CONTROLS
# The timing-driven placer weights the nets of the worst paths. With the test controls free, the
# unbuffered scan enable and test mode nets gave a worst slack of -9 ns, so the datapath nets got no
# weight and the branch filters spread over more than a millimetre. Global placement therefore
# sees the functional mode, as sign-off does. Later stages read the flow constraints again with both
# controls free, so that the shift paths still get hold repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]
