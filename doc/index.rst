.. ----------------------------------------------------------------------
.. index.rst    Contents of the probe filter documents
.. ----------------------------------------------------------------------

======================
Probe filter documents
======================

The probe filter keeps the last-level cache tags and the coherence
directory of one share of a compute die's address space, in four slices
with a die-to-die link.  Its documents are listed below.

============================================  ===================================================
Document                                      Contents
============================================  ===================================================
`Probe filter specification <spec.rst>`_      structure, pipeline, clocking, floorplan, budgets
                                              and verification plan
`Interface specification <interface.rst>`_    ports, messages, registers and ordering rules
`Protocol models <protocol.rst>`_             the protocol model section of the specification
`Integration notes <integration.rst>`_        hand-off views, supplies, clocks and resets, PHY,
                                              scan and open points for chip integration
`Design review record <design_review.rst>`_   review findings and later changes, with their fixes
                                              and coverage
`Run table <../runs/runs.rst>`_               implementation runs of both levels and their
                                              records
============================================  ===================================================
