.. ======================================================================
.. pf_slice-signoff.rst    Whole sign-off run of the slice
.. ======================================================================

=====================================
Run S23: whole sign-off of the slice
=====================================

1 Run
=====

The slice of run S23 (commit ``b780096``, M5 straps every 2.7 um) was
built with ``make pf_slice.gds pf_slice.views`` on eight threads and
judged with ``signoff run signoff/pf_slice.toml -j 6 --record``.  The
run took 53 minutes while the top's own sign-off run shared the machine.
Its verdict is a pass.

.. code-block:: text

   PASS  lock  design  size  structure  bench  crossings  equiv  coverage
   PASS  placement  lvs  grid  rtl  power  gatesim  electrical  parasitics
   PASS  slack  corners  macros  ir  exceptions  constrained  clocks  sdc
   PASS  routing  drc  mutants  goals
   N/A   frozen  antenna  rebuilt  levels  faults  record
   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote its figures to ``runs/signoff.csv``, which the
command generates and later runs compare against.

2 Figures
=========

The main figures of the run are listed below.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup slack, SS / TT / FF       +12.8 / +89.3 / +104.4 ps
Hold slack, SS / TT / FF        +38.0 / +23.1 / +10.5 ps
Shift setup slack at SS         +3,261 ps
Clock latency at SS / FF        284 / 195 ps
Clock skew, port skew           36.0 ps, 16.9 ps
Static IR drop                  0.46% (3.22 mV)
Power at TT                     161.4 mW, of which SRAMs 138.9 mW
Mutants caught, all / control   96.7% / 90.0%
Logic cells, placed cells       61,645 / 75,854
Router violations, DRC          0, 0
==============================  ====================================

The SRAM figures rest on the fakeram views, which carry only typical
timing and the power the configuration adds, so the timing of paths at
the SRAMs and the IR drop are estimates.
