Run 09: enable paths
====================

``make timing-final`` times every path that ends at a stall-controlled
enable on run 09's final database with its extracted parasitics: the enable
pin of each of the 33 clock gates, and every input of the registers behind
them (31,998 pins). The report fails on any negative slack, and its self-test
(the functional clock shortened to 400 ps) failed as it must. Worst slack per
mode and corner, in ps:

======  ======  ==================  ==================  =============================
Mode    Corner  Gate enables        Gated registers     Gated register pins timed
======  ======  ==================  ==================  =============================
func    SS      setup +364.5,       setup +14.8,        21,332 of 31,998
                hold +158.8         hold +11.5
func    FF      setup +637.4,       setup +323.3,       21,332 of 31,998
                hold +85.0          hold +9.7
shift   SS      setup +9,364.5,     setup +2,662.3,     31,998 of 31,998
                hold +158.8         hold +11.5
shift   FF      setup +9,637.4,     setup +3,351.4,     31,998 of 31,998
                hold +85.0          hold +9.7
======  ======  ==================  ==================  =============================

In the functional mode ``scan_en`` is held at 0, so the 10,666 scan enable
pins behind the gates carry a constant and are not timed there. The shift
mode leaves ``scan_en`` free and times them all. The worst gate enable in
both modes is ``u_ingest.g_entry[0].u_cg_edge_entry.u_icg/ENA``. Lines from
``reports/final_enable_paths_func.rpt``::

    clock gates 33, enable pins 33, gated register inputs 31998
    clock-gate enables, corner ss, setup
    endpoints 33, timed 33, failing 0, worst slack 364.5 ps
           364.5  u_ingest.g_entry[0].u_cg_edge_entry.u_icg/ENA
           370.5  u_ingest.g_entry[3].u_cg_edge_entry.u_icg/ENA
           372.6  u_merge.u_cg_forward.u_icg/ENA
    [INFO FLW-0042] enable paths in mode func: every clock-gate enable timed, every path met

The shift report's header still says that OpenSTA passes no clock edge
through a gate whose SE is held high. That line predates the shift
constraints that leave ``scan_en`` free, and the counts above show every
gated register timed in that mode.
