.. ======================================================================
.. runs.rst    Table of the implementation runs
.. ======================================================================

====
Runs
====

1 Slice
=======

The runs of the slice are listed below.  Timing is at SS in functional
mode on the placement estimate with an ideal clock, overflow is that of a
trial global route against the real capacity, and area is the cell area
with taps, without the SRAMs.

===  =================  =========  ========  =======  =======  ========  =====  ======  =================================
Run  RTL                Stage      WNS (ps)  TNS      Hold     Overflow  DRC    Area    Record
                                             (ps)     (ps)                      (um2)
===  =================  =========  ========  =======  =======  ========  =====  ======  =================================
S1   fa5309c, 2 banks   placement  -6.7      -35      -18.8    0         --     13,275  ``pf_slice-placement.rst``
S2   fa5309c, 1 bank    placement  -8.7      -59      -13.0    --        --     10,473  ``pf_slice-sizing.rst``
S3   fa5309c, 2 banks   placement  -257.0    -57,637  -19.1    --        --     13,200  ``pf_slice-placement-repair.rst``
S4   5df6c00, 2 banks   placement  -11.7     -61      -10.4    --        --     13,002  ``pf_slice-mesh-pins.rst``
S5   5df6c00, 2 banks   placement  -52.1     -1,872   -10.1    0         --     13,171  ``pf_slice-mesh-pins.rst``
S6   5df6c00, 2 banks   placement  -53.4     -841     -11.0    0         --     13,008  ``pf_slice-port-registers.rst``
S7   5df6c00, 2 banks   placement  -26.6     -607     -2.6     0         --     13,018  ``pf_slice-port-registers.rst``
S8   5df6c00, 2 banks   placement  -61.6     -2,607   -1.3     0         --     13,328  ``pf_slice-port-registers.rst``
S9   5df6c00, 2 banks   placement  -55.0     -4,079   -10.0    --        --     13,098  ``pf_slice-port-registers.rst``
S10  5df6c00, 2 banks   placement  -25.1     -573     -16.5    0         --     13,038  ``pf_slice-port-registers.rst``
S11  e40d284, 2 banks   placement  -339.4    -3,497   -18.3    0         --     13,234  ``pf_slice-reset-readies.rst``
===  =================  =========  ========  =======  =======  ========  =====  ======  =================================

S2 changes only the default of ``LOOKUP_BANKS`` in a copy of the RTL.  S3
leaves out the setup repair of the placement stage.  S1 to S4 have the
mesh pins on the inner edge, and S5 on the north edge.  S6 to S10 add port
buffers and boxes for the port registers, and S10 and S11 are the
present flow.  A
dash marks a figure that was not measured.  No run was routed, so no DRC
count exists yet.
