Hand-off constraints read back
==============================

The block hands its integrator a standalone SDC file with its netlist and
SPEF. Until run 23 those files were checked only for machine paths and
variables (``make check-sdc``). ``make sdc-readback`` now times the block with
them as a parent team would, and compares the result with the committed
constraints. Run 23 is that check on the layout of run 17, first on the
hand-off SDC as it was written up to commit b46f69d, one file per mode, and
then on one file per mode and corner.

Check
-----

For each mode (func, shift) and corner (SS, FF) the check opens two sessions,
each with only that corner's Liberty loaded:

* the committed side reads the routed database ``5_eco.odb``, the hand-off SPEF
  and the committed constraints of the mode, with ``::clock_tree_built`` set;
* the hand-off side reads the hand-off netlist ``views/tlas.v``, links
  ``tlas``, and reads the hand-off SPEF and SDC.

It compares the worst setup and hold slack of the block, of each path group and
of each of the 3,619 data ports, and fails when one differs by more than 1 ps,
when a slack is missing or unparsable, or when the hand-off side has more
unconstrained endpoints, unmatched SDC objects or unannotated drivers. Each
session checks its inputs first, so a missing file fails the check before
anything is loaded. ``SDC_READBACK_VIEWS`` points the check at another folder
of SDC files, and ``SDC_READBACK_MODES`` and ``SDC_READBACK_CORNERS`` limit it.
The whole check takes about 12 minutes at 4 threads, and ``make signoff`` runs
it after the views' read-back.

One file per mode
-----------------

The first form of ``make views`` wrote one SDC per mode from an SS session
that read the committed constraints before any parasitics. The committed
constraints count every port delay from the register whose clock arrival is
nearest the mean, and choose it as they are read, from the arrivals that the
session knows then. Copies of the two files that ``make views`` wrote for
sign-off 7 (same routed database, netlist and SPEF, byte for byte) gave, with
the committed side also reading its constraints before the SPEF:

====== ====== ========= ========= ====== ========= ========= ====== ====== =======
mode   corner setup     setup     diff   hold      hold      diff   port   verdict
              committed hand-off         committed hand-off         slacks
                                                                    apart
====== ====== ========= ========= ====== ========= ========= ====== ====== =======
func   SS     -9.99     -9.99     0.00   22.01     22.01     0.00   0      PASS
func   FF     115.66    111.59    -4.07  9.92      5.85      -4.07  7,056  FAIL
shift  SS     1775.53   1775.53   0.00   28.11     28.11     0.00   0      PASS
shift  FF     1868.18   1869.92   +1.74  11.17     11.17     0.00   1,509  FAIL
====== ====== ========= ========= ====== ========= ========= ====== ====== =======

The SS file carries the SS choice of reference register
(``u_passthrough.north_stage[119]$_DFF_P_/CLK``) to every corner, while at FF
the committed constraints choose another, whose arrival is 228.08 to 260.62 ps
against 224.01 to 258.88 ps. Every FF port slack that differs moves by one of
those gaps (4.06 to 4.07 ps or 1.74 to 1.75 ps), except at ``l1_link_up`` and
``blas_ray_data[189]``, where the reconvergence credit against the reference
pin changes too (hold +10.02 ps, setup +4.2 ps).

The choice also depends on whether the wires are known. Read before the SPEF,
the committed func constraints miss setup at SS by 9.99 ps at
``l1_req_addr[13]``. Read after it, in the same session, the worst setup slack
is -0.21 ps at that port, and the sign-off's own extraction gives +11.0 ps
(sign-off 7).

One file per mode and corner
----------------------------

``make views`` now writes ``tlas_func_ss.sdc``, ``tlas_func_ff.sdc``,
``tlas_shift_ss.sdc`` and ``tlas_shift_ff.sdc``, each from a session with one
corner and the SPEF read before the committed constraints, and the check's
committed side reads the SPEF first as well. A clean clone with these changes
rebuilt the layout of run 17 byte for byte and its views, and the check
passed::

  sdc-readback: func SS committed/hand-off: setup -0.21/-0.21 ps (+0.00), hold 28.11/28.11 ps (+0.00), ports 3619/3619 with 0 slacks apart, unconstrained 2/2, not found 0/0, unannotated 56/56: PASS
  sdc-readback: func FF committed/hand-off: setup 113.3/113.3 ps (+0.00), hold 7.56/7.56 ps (+0.00), ports 3619/3619 with 0 slacks apart, unconstrained 2/2, not found 0/0, unannotated 56/56: PASS
  sdc-readback: shift SS committed/hand-off: setup 1772.26/1772.26 ps (+0.00), hold 28.11/28.11 ps (+0.00), ports 3619/3619 with 0 slacks apart, unconstrained 2/2, not found 0/0, unannotated 56/56: PASS
  sdc-readback: shift FF committed/hand-off: setup 1870.28/1870.28 ps (+0.00), hold 11.17/11.17 ps (+0.00), ports 3619/3619 with 0 slacks apart, unconstrained 2/2, not found 0/0, unannotated 56/56: PASS
  sdc-readback PASS

Both sides find the same 2 unconstrained endpoints (``reg_addr[0]`` and
``reg_addr[1]``), no unmatched SDC object and the same 56 unannotated drivers
(8 cells and 48 upper ``rd_out`` pins of the macros) in every mode and corner.

Checks on bad inputs
--------------------

The SS-resolved func file of the first form, put in place of
``tlas_func_ff.sdc``, fails::

  sdc-readback: func FF committed/hand-off: setup 113.3/111.59 ps (-1.71), hold 7.56/5.85 ps (-1.71), ports 3619/3619 with 5202 slacks apart, unconstrained 2/2, not found 0/0, unannotated 56/56: FAIL

A copy of the func file with the ``clk`` period raised from 680 to 700 ps
failed at SS in the first form of the check::

  FAIL sdc-readback: func SS (handoff): setup differs by +20.00 ps (10.01 against -9.99 committed)

A copy with the ``-max`` input delay of ``l1_rsp_valid`` deleted passed the
first form of the check, which compared only the worst slacks of the block and
of each path group. The port comparison was added for it, and the same copy
then failed::

  FAIL sdc-readback: func SS (handoff): l1_rsp_valid setup is none against 62.31 committed

Not checked
-----------

* Both sides use the hand-off SPEF, the layout flow's extraction, not the
  sign-off's. With it the worst func setup slack at SS is -0.21 ps at
  ``l1_req_addr[13]``, against +11.0 ps for the whole block with the sign-off's
  parasitics.
* Internal paths are compared only through the worst slack of each path group,
  so a changed exception on a path that is not the worst of its group can go
  unseen. Drive and load changes show only where they move a port slack by
  more than 1 ps.
* The SDC files were read only by the layout tool's timer, and not in a session
  with both corners loaded.
