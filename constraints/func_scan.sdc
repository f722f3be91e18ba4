# Mousebird-BCE functional mode, stitched scan ports (ps)

# Scan ports
# scan_in is held low outside test (see the interface's test pins), and
# scan_en is low, so no scan flop selects SI. The stitch gates each scan_out
# with scan_en, so the outputs are constant here.
set_case_analysis 0 [get_ports scan_in[*]]
