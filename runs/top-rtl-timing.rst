Top placement after the port and CMA changes
============================================

The top was placed again after three RTL changes: a registered enable at each port group in
place of the gated reset, a skid register behind the beam port, and Booth products with
carry-save rows in ``top_cma_product``. Both runs below are ``make place-top`` and ``make
report-top`` with two threads and the same placed partition views, which carry estimated
parasitics only. The first run is the RTL before the changes and repeats the trial placement
exactly.

================================ ============ ============
figure                           before       after
================================ ============ ============
WNS at SS (ps)                   -381.8       -64.2
TNS at SS (ns)                   -9.05        -2.12
top cells after synthesis        43,488       42,499
placed cells                     47,990       45,142
design area (um2)                85,681       85,438
================================ ============ ============

Worst slack by path group, in ps, from ``find_timing_paths`` on the placed database with
placement parasitics:

=================================== ======== ========
path group                          before   after
=================================== ======== ========
``s_axis_sa3_tready``               -381.8   181.1
``s_axis_sa2_tready``               -300.3   320.9
``s_axis_sa1_tready``               -108.2   373.7
``s_axis_sa0_tready``               -91.4    173.0
``u_sa3/s_axis_tvalid``             -119.5   311.9
``u_sa2/s_axis_tvalid``             -5.5     311.5
``m_axis_beam_tvalid``              -98.4    168.3
from ``m_axis_beam_tready``         -90.5    33.6
``dly_valid``                       20.5     272.5
``u_cma/u_square_im``               -73.6    17.1
``u_cma/u_square_re``               -57.8    34.7
``u_cma/u_error_re``                -53.7    168.7
``u_cma/u_error_im``                -52.1    185.3
``u_xform``                         -82.2    -64.2
=================================== ======== ========

Every failing endpoint is now in the shared transform: ``u_pair2/second_delay`` (-64 ps),
``u_pair1/second_delay`` (-49 ps), ``u_pair2/out_im`` and ``out_re`` (-43 and -38 ps) and
``u_rotate2/operand_*`` (-37 ps). Its RTL is the partition's, which meets timing with SLVT,
and the top maps to LVT and RVT only, so the rest is left to the Vt work of the flow. The
worst path from ``m_axis_beam_tready`` now runs through the end of a block to
``u_beam/read_index``, a few cells deep.

The CMA products take 7,038 cells after synthesis against 8,150 before.
