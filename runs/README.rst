Runs
====

Each row is one run of the layout flow on a netlist synthesized from the commit
given, except runs 18 and 22, which are the testbench alone on the RTL. Slack is setup
at SS in func mode with 5% OCV and 20 ps uncertainty, ideal clocks before the
tree and propagated clocks after it. Hold is at FF. Area is standard cells
without taps and fill. A run that decided something has a record of its own
below the table.

+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| run | commit | slices  | cells | stage   | WNS ps | stall  | hold   | overflow | DRC   | area um2 | util  |
|     |        |         |       | reached | clk    | WNS ps | WNS ps |          |       |          | %     |
+=====+========+=========+=======+=========+========+========+========+==========+=======+==========+=======+
| 01  | 6992a13| 6       | 116621| place   | -213.8 | -192.8 |        |          |       |          | 62.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 02  | 6992a13| 6       |       | cts     | -492   |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 03  | d0758c0| 3       | 94577 | place   | -145.5 | -90.4  |        |          |       |          | 62.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 04  | d0758c0| 3       | 94451 | place   | -172.1 | -97.0  |        |          |       | 15079.7  | 62.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 05  | ff8607e| 3       | 108626| cts     | -138.1 | -193.5 | 1.0    |          |       | 16562.6  | 65.3  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 06  | 79c8e81| 3       | 105125| cts     | +3.7   | +26.6  | 10.0   |          |       | 16300.4  | 64.5  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 07  | 0037ed1| 3       | 104791| cts     | -35.5  | -10.2  | 10.0   |          |       | 16297.2  | 64.5  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 08  | ff6e8c8| 3       | 105058| cts     | +3.4   | +19.3  | -39.5  |          |       | 16253.5  | 64.6  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 09  | ff6e8c8| 3       | 110402| GDS     | +1.1   | +31.4  | 10.8   | 10       | 0     | 16793.4  | 65.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 10  | bfc59c3| 3       | 115535| GDS     | -43.6  |        | 11.3   |          | 0     |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 11  | bfc59c3| 3       | 115074| GDS     | -2.0   | +3.1   | 10.5   | 35       | 0     | 17220.5  | 66.1  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 12  | ea23cae| 3       | 118808| GDS     | -42.3  | -17.5  | 10.2   | 15       | 0     | 17517.2  | 66.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 13  | ea23cae| 3       | 117068| ECO     | -25.6  | +8.9   | 9.9    | 37       | 0     | 17364.3  | 66.2  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 14  | 1629859| 3       | 114978| GDS     | +1.1   | +11.2  | 10.9   | 35       | 0     | 17246.8  | 66.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 15  | 174640b| 3       | 114169| GDS     | +2.9   | +12.8  | 11.2   | 43       | 0     | 17179.8  | 65.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 16  | 174640b| 3       | 118046| GDS     | -10.0  | +1.0   |        | 42       | 0     | 17474.3  | 66.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 17  | a38f371| 3       | 114169| GDS     | +2.9   | +12.8  | 11.2   | 43       | 0     | 17179.8  | 65.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 18  | c831bea| 6, 9    |       | bench   |        |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 19  | 9cfb041| 3       | 114169| GDS     |        |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 20  | a38f371| 3       | 114169| views   |        |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 22  | 75af56d| 6 to 9  |       | bench   |        |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 23  | b46f69d| 3       | 114169| views   |        |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 24  | 3fce924| 3       | 114761| ECO     | -24.6  | -4.9   | 10.3   | 26       | 0     | 17185.1  | 65.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 25  | 3fce924| 3       | 114377| ECO     | -29.3  | -20.4  | 11.5   | 36       | 0     | 17198.7  | 65.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 26  | 3fce924| 3       | 114358| ECO     | -15.1  | +21.0  | 10.1   | 34       | 0     | 17252.2  | 66.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 27  | 3fce924| 3       | 115070| ECO     | +4.5   | +18.8  | 10.0   | 41       | 0     | 17202.4  | 65.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 28  | 3fce924| 3       | 114815| ECO     | -50.2  | -10.8  | 11.4   | 39       | 0     | 17246.7  | 66.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 29  | c51c31d| 3       | 117066| ECO     | +0.1   | +16.4  | 10.2   | 33       | 75    | 17405.3  | 66.2  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 30  | 345b49b| 3       | 114705| ECO     | -17.3  | +14.8  | 11.3   | 44       | 0     | 17263.2  | 66.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 31  | 345b49b| 3       | 115154| ECO     | -22.5  | +8.4   | 10.2   | 42       | 0     | 17267.8  | 66.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 32  | 345b49b| 3       | 114359| ECO     | -13.3  | +0.3   | 10.0   | 30       | 0     | 17126.1  | 65.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 33  | 345b49b| 3       | 118239| ECO     | -30.9  | -2.2   | 7.8    | 41       | 0     | 17479.9  | 66.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 34  | 345b49b| 3       |       | route   |        |        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 35  | 345b49b| 3       | 114359| ECO     | -13.3  | +0.3   | 10.0   | 30       | 0     | 17126.1  | 65.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 36  | cb2cac4| 3       | 113145| ECO     | +16.4  | +46.7  | 11.0   | 28       | 0     | 17090.6  | 65.7  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 37  | b6f9b6c| 3       | 95790 | ECO     | +1.4   | +38.4  | 11.3   | 19       | 0     | 15325.9  | 64.6  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 38  | b6f9b6c| 3       | 97139 | ECO     | +1.9   | +26.4  | 10.3   | 25       | 0     | 15462.2  | 64.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 39  | b6f9b6c| 3       | 95941 | ECO     | +6.8   | +44.2  | 12.0   | 15       | 0     | 15315.3  | 64.6  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 40  | 3fa5991| 3       | 89623 | ECO     | +0.4   | +33.5  | 10.4   | 22       | 0     | 14753.6  | 64.8  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 41  | ebdd143| 3       | 89710 | ECO     | +1.2   | +7.8   | 10.4   | 22       | 0     | 14765.5  | 64.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 42  | 81288b7| 3       | 89710 | ECO     | +1.2   | +7.8   | 10.4   | 22       | 0     | 14765.5  | 64.9  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 43  | 81288b7| 3       | 90476 | ECO     | +4.3   | +23.4  | 10.2   | 16       | 0     | 14831.3  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 44  | b62fdb6| 3       | 90616 | ECO     | +4.3   | +23.4  | 10.2   | 16       | 0     | 14841.5  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 45  | d85ca77| 3       |       | func ECO| stopped|        |        |          |       |          |       |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 46  | d85ca77| 3       | 90773 | func ECO| -191.6 | +23.2  | 10.2   |          | 0     | 14863.1  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 47  | d85ca77| 3       | 90759 | func ECO| +2.1   | +21.5  | 10.2   |          | 0     | 14861.5  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 48  | b33c650| 3       | 90810 | func ECO| +4.0   | +23.6  | 10.2   |          | 0     | 14865.7  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 49  | b33c650| 3       | 90810 | func ECO| +4.0   | +23.6  | 10.2   |          | 0     | 14865.7  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 50  | b33c650| 3       | 90810 | func ECO| +4.0   | +23.6  | 10.2   |          | 0     | 14865.7  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 51  | c68ab8a| 3       | 90811 | func ECO| +7.8   | +27.4  | 10.2   |          | 0     | 14865.4  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 52  | cb6aeab| 3       | 90780 | func ECO| +3.3   | +24.1  | 10.2   |          | 0     | 14863.2  | 65.0  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 53  | f38e098| 3       | 92435 | ECO     | -5.2   | +28.0  | 11.1   |          | 0     | 15037.3  | 65.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 54  | f38e098| 3       | 92435 | ECO     | +4.7   | +28.0  | 10.0   |          | 0     | 15030.4  | 65.3  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 55  | 48788c3| 3       | 92864 | ECO     | +3.5   | +3.2   | 10.3   |          | 0     | 15028.6  | 65.3  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 56  | 8bff37f| 3       | 93099 | GDS     | +5.6   | +47.5  | 11.6   |          | 0     | 15045.6  | 65.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+
| 57  | 3dcd2eb| 3       | 92967 | GDS     | +5.7   | +47.4  | 11.6   |          | 0     | 15036.5  | 65.4  |
+-----+--------+---------+-------+---------+--------+--------+--------+----------+-------+----------+-------+

The commit column gives the last commit before the run. Runs 01 to 05 were
made while other units were being edited, so their working trees held
uncommitted changes and no commit rebuilds them exactly.

Runs 53 to 57 are release 1.3: the whole flow on the release 1.1 RTL with
the release patch, in ``build/tlas_release`` (``runs/53_release_1_3.rst``).
Runs 53 and 54 were made from working trees with the first form of the
repairs and flow changes uncommitted, run 55 from commit 48788c3 with the
outline, pin table and hold trade uncommitted, and run 56 from the RTL of
commit 8bff37f with the flow of commit 687e716, which was committed after the
run with the same content. Run 57 is commit 3dcd2eb, the release layout.

Runs 01 and 02 come from the first placement, runs 03 to 05 from the flow with
the per-stage summaries, and runs 06 and 07 from CI on clean checkouts. From run
09 on, the figures are those after the ECO stage, and the DRC column counts the
router's violations. Run 08 carried three uncommitted changes on top of
ff6e8c8, and run 10 an earlier form of the reset bypass than bfc59c3. Run 13
carried the registered form of the ray table's acceptance decision on top of
ea23cae, which commit 9ef08d0 holds together with the change that run 14
added. Runs 15 and 16 carried the flow changes of commit a38f371 in earlier
forms: run 15 kept the port nets at placement alone and did not yet mend them
at the ECO, and run 16 kept them at every stage. Run 19 is no new layout: it
times the layout of run 17 in shift mode alone, with the scan data ports' new
tester timing, so its functional columns are left empty.

Sign-off 4 is the whole sign-off run with ``--record`` on run 17: SIGNOFF PASS,
28 checks passed and 6 not applicable (``signoff_4_excerpt.txt``). It wrote
``signoff.csv`` in this folder, which the sign-off command generates and later
whole runs compare against. An earlier whole run on run 14 (sign-off 3) was stopped
after about 14 minutes, once electrical had failed on the scan enable's slews
at 19 clock gates and on ``rst_n`` meeting logic beside its buffer, which
commit a38f371 mends; the 17 other checks that had finished by then passed,
slack among them, and the rest did not run.

Sign-off 5 is the whole run, without ``--record``, on the same layout with the
bench of commit 4d3d618, which adds the L1 arbiter step: SIGNOFF PASS, 29
checks passed, record among them (17 of 17 items, against
``signoff.csv``), and 5 not applicable (``signoff_5_excerpt.txt``). Mutant 94,
a frozen arbiter that survived sign-off 4, is caught, and the control draw
reaches 20 of 20.

The function checks at commit 6cab533 (``--only lock,design,bench,mutants,coverage``,
``function_checks_6cab533_excerpt.txt``) ran the bench with the east-stall step
and the steps that trace the design review's rows: every bench item passes,
mutant 18 is caught, and mutant 10 is the one survivor. No layout was run for
them, since the RTL did not change.

Sign-off 6 is ``make signoff`` on a clean checkout of commit 6827799 with the
layout of run 17 rebuilt byte for byte. Its first attempt combined
``--release`` with ``--record``, which the sign-off command refuses. Its second,
with ``--record``, was stopped once CI had shown that the shift constraints of
that commit fail the constraint check. By then 24 checks had passed, drc,
lvs, gatesim, rtl, equiv, mutants, coverage, slack and goals among them, 6 were
not applicable (record among them, which wrote the figures it had), and
clocks, sdc, constrained and exceptions had not finished. A partial run with
``--record`` on the
same layout at commit 7d9368d (``--only bench,power,exceptions,constrained,sdc,clocks,slack``)
then passed every check it ran, sdc with 21 of 21 items, and renewed the
figures in ``signoff.csv`` that the bench, the workload and the constraints had
moved (``signoff_6_excerpt.txt``).

Sign-off 7 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 4a5ba63 (the commit of the record; its flow,
constraints, RTL and bench are those of commit bdf9fda). The run started on
commit bdf9fda, and the record file of commit 4a5ba63, the only difference, was
put into its checkout while the run was under way, before its record check.
The layout is run 17's, byte for byte (routed DEF and GDS alike). The sign-off
command ended in SIGNOFF PASS with the release bars: 29 checks passed, record
among them (17 of 17 items), and 5 not applicable. Every own step of ``make
signoff`` passed but the bench at 9 slices, whose workload miss is listed in
``signoff/pending``, so the run ends OPEN (``signoff_7_excerpt.txt``).

Sign-off 8 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit b46f69d, the first with the RTL of commit 75af56d. Its flow rebuilt the
layout of run 17 byte for byte, and the 23 checks that had finished passed,
mutants, coverage, bench, equiv, rtl, gatesim, slack, drc and ir among them.
It was stopped after 50 minutes, before clocks, constrained, exceptions and
sdc had finished, once run 23 had changed the hand-off SDC, and sign-off 9
took its place.

Sign-off 9 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit a51dac4, the release run of 1.0.1. The layout is again run 17's, byte
for byte. The sign-off command ended in SIGNOFF PASS with the release bars: 29
checks passed, record among them (17 of 17 items), and 5 not applicable, with
the figures of sign-off 7. Every own step passed, ``make sdc-readback`` among
them, except the bench at 9 slices (18.264), which ``signoff/pending`` lists,
so the run ends OPEN (``signoff_9_excerpt.txt``).

CI (``.ci/run`` on clean clones with an empty HOME) passed on commit 48a6f48
(release 1.0) in 1,593 s, on commit b46f69d in 1,589 s and on commit a51dac4
in 1,653 s.

Sign-off 10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 1c213a5, which rebuilt run 41 byte for byte and renewed the figures of
``signoff.csv`` (commit df63006). The sign-off command ended in SIGNOFF FAIL:
25 checks passed, two failed, and lock was not applicable, because that
checkout had no locked copy beside it. Its DRC marked two 32 nm slivers of M7
strap between the stacked node cache macros (M7.W.5), which the ECO of commit
81288b7 takes out (run 42). Its rtl check could not read 26 arrays whose
entries load on clocks of their own, since its RTL reader took each as one
memory with many clocks, and commit b2fe840 declares them packed (run 43).
Every own step passed, bench-rates among them, except the listed bench at 9
slices, and ``make signoff`` ended FAIL on the sign-off step
(``signoff_10_excerpt.txt``). CI passed on commit
8b83768 in 1,070 s.

Sign-off 11 is the release run of 1.1: ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit 987d014 beside the locked copy, whose flow
rebuilt run 44 byte for byte (routed DEF sha256 8504ff086a16...). The
sign-off command ended in SIGNOFF PASS with the release bars: 29 checks
passed, record among them (17 of 17 items against sign-off 10's figures),
lock and goals (power, cell area, static drop, die area and the workload)
among them, and 5 not applicable. Every own step of ``make signoff`` passed,
``make bench-rates`` and ``make spef-correlation`` among them, except the
bench at 9 slices, which ``signoff/pending`` lists, so the run ends OPEN
(``signoff_11_excerpt.txt``). CI passed on a clean clone of commit 987d014 in
1,320 s. The commits after 987d014 change documents, records and the reasons
of the pending list only.

Sign-off 12 is ``signoff run signoff/tlas.toml --record`` on run 44, the
layout of release 1.1, from a checkout of commit 10d9df7: SIGNOFF PASS, 28
checks passed, and ``signoff.csv`` renewed with run 44's figures in place of
run 41's (commit c9769e9, ``signoff_12_excerpt.txt``), so that the record
check judges release 1.2 against release 1.1.

Runs 45 to 52 are the functional ECO of release 1.2 on run 44
(``45_functional_eco.rst``). Their WNS columns are the ECO stage's own timing,
and their cell counts include the ECO's cells; they have no global-route
overflow figure, since the stage routes only the nets that it changed. Runs 49
and 50 gave a routed DEF byte for byte equal to run 48's. Run 52 is the layout
of release 1.2 (routed DEF sha256 850410a0b889...).

Sign-off 13 is ``signoff run signoff/tlas_eco.toml --record --only
exceptions`` on run 52. The ECO adds its scanned flops to existing
exceptions, and the record holds the exception counts exactly, so it renewed
those three figures alone (``excepted_endpoints`` 18,548 against 18,488;
commit 73a692c, ``signoff_13_excerpt.txt``).

Sign-off 14 is the release run of 1.2: ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit 73a692c beside the locked copy. Its flow rebuilt
run 44 byte for byte, then run 52 from it (routed DEF sha256
850410a0b889..., GDS 7c3faa16fe85..., both equal to the working tree's), in
431 s with the views. The sign-off command ended in SIGNOFF PASS with the
release bars: 31 checks passed, frozen (cells_added 235, cells_moved 0,
nets_rerouted 687), faults (3 of 3), goals and record (17 of 17) among them,
and 3 not applicable (``signoff_14_excerpt.txt``). Every own step passed but
two, besides the listed bench at 9 slices, so ``make signoff`` ended FAIL
after 94 minutes. The targets step found no floorplan report in the ECO's build
folder, which commit ec75702 copies there from the base, and ``make
model-diff`` found no views of release 1.1, which ``make signoff`` builds only
to GDS and which commit 1de7549 builds first. Both steps pass on the same
layout in a working tree (targets: SLVT 7.52%, stall group +19.9 ps).
Sign-off 15 is the release run of 1.2 repeated on a clean checkout of commit
1de7549, which holds both mends. Its flow rebuilt run 44 and run 52 byte for
byte again, the sign-off command ended in SIGNOFF PASS with the release bars
and the same 31 checks and figures as sign-off 14, and every own step passed,
targets and model-diff among them, except the bench at 9 slices, which
``signoff/pending`` lists, so ``make signoff`` ended OPEN after 86 minutes
(``signoff_15_excerpt.txt``).

Sign-off 16 is ``signoff run signoff/tlas_release.toml --release`` on run 56
in a working tree of commit 5ba89fa: SIGNOFF FAIL, 28 checks passed, faults
(7 of 7) and gatesim (12 runs on both netlists) among them, and clocks (port
skew 37.6 ps at SS against 34) and record (synthesized cells and excepted
endpoints) failed (``signoff_16_excerpt.txt``). Sign-off 17 was ``make
signoff SIGNOFF_FLAGS="--release --record"`` on a clean checkout of commit
3dcd2eb: its flow rebuilt run 57 byte for byte, the sign-off command refused
the pair of flags, and the targets step failed on the planned starting
utilization of the kept outline; it was stopped. Sign-off 18 is ``signoff run
signoff/tlas_release.toml --record --only size,exceptions`` on run 57, which
renewed the figures of those two checks alone (synthesized cells 72,883,
exceptions 32, excepted endpoints 18,930 and the longest bounded delay 5.68
ns; ``signoff_18_excerpt.txt``). Sign-off 19 is the release run of 1.3: ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit dec3763. Its
flow rebuilt run 57 byte for byte (routed DEF sha256 b48a8f03f07b..., GDS
96aacaa973de...), and the sign-off command ended in SIGNOFF PASS with the
release bars: 30 checks passed, record (17 of 17), faults (7 of 7) and clocks
(26.9 ps at SS) among them, and 4 not applicable (``signoff_19_excerpt.txt``).
Every own step of its ``make signoff`` passed, scan-sim, equiv, reset-paths, readback, sdc-readback, spef-correlation, shift-ports, xprop and bench-rates (18.000, 18.000, 18.086, 18.264) among them, but two that ``signoff/pending`` lists, the targets step's planned starting utilization and the bench at 9 slices (18.264), so ``make signoff`` ended OPEN after 121 minutes. CI
(``.ci/run`` on a clean clone with an empty HOME) passed on commit bd62f48 in
1,222 s.

``drc_windows_run52.txt`` maps the windows of run 52 that the sign-off's
sampled DRC has drawn: the default draw of sign-off 14 and 19 seeds run with
``make drc-draws`` (``--only drc --seed N -j 2``, about 30 minutes each),
484 of the 600 windows, every draw clean. The seeds were chosen for cover
from the window lists of 99 probed seeds on run 44 (an edit of 100 cells left
three seeds' draws unchanged there); the cover of every window that any probed
seed reached takes 63 draws.

CI (``.ci/run`` on clean clones with an empty HOME) passed on commit 56c41c2
in 1,387 s and on commit ec75702 in 1,331 s, with the functional ECO, its
equivalence proof against the patched RTL, the sign-off's lock, design and
bench checks of the ECO's configuration and the checks on bad inputs of the
ECO's start DEF and changed nets among its steps.

Run 18 is ``make bench-slices`` at commit c831bea, which builds the bench on
copies of the top with ``SLICES`` = 6 and 9. Every run passes at 6 slices with
18.000 slice cycles per ray. At 9 slices eight runs pass and the workload fails
at 22.500.

Run 20 is no layout run. It built the hand-off views from the routed
database of run 17 and read them back in a small top at SS and FF. Every port
group has its arcs and leaves the parent its budget.

Run 23 reads the hand-off SDC files back in timing sessions at SS and FF
(``make sdc-readback``) on the layout of run 17. The first form of the files,
one per mode resolved at SS, missed the committed constraints' port slacks at
FF by up to 4.07 ps. The files are now written per mode and corner with the
parasitics read first, and every slack then agrees.

Run 22 is ``make bench-slices`` at commit 75af56d, whose RTL has four instance
result entries and banked save and short-stack macros above 7 slices. Every
run passes at 6 and 7 slices with 18.000 slice cycles per ray; at 8 and 9
slices eight runs pass and the workload reads 18.086 and 18.264. At 3 slices
that commit synthesizes to the signed-off netlist byte for byte, so the
layout of run 17 stands.

Runs 24 to 28 rebuild run 17's netlist and placement byte for byte and change
only the clock tree's settings, which stayed uncommitted on top of commit
3fce924 (runs 25, 26 and 27 are on the branches ``cts-leaf-slew-50``,
``cts-large-buffers`` and ``cts-leaf-slew-55``). None is taken.

Runs 29 to 35 lay out the netlist of run 17 with the power grids of release
1.1, each from the working tree on top of the commit given, which held the
grid settings uncommitted. Run 29's M8 straps stood 0.96 um apart, which the
router marks 75 times. Run 34 was stopped in detailed routing when the machine
ran out of memory. Run 35 repeats run 32's route and ECO stages with the
router's report by layer and writes the same DEF byte for byte. The ir check
ran on runs 29 and 32, and the slack, grid and routing checks on run 32.

Run 36 is the floorplan with the pass-through corridor along the east edge,
on the netlist of run 17 (commit cb2cac4 holds its flow). It routes with 1.4%
less wire and 3.5% fewer vias than run 17, and ends the ECO with +16.4 ps of
setup and 89 um2 less cell area. Its record also gives the forms that were
tried and dropped, and both floorplans on a die 5.8% smaller, where run 36's
floorplan missed setup by 32.3 ps.

Runs 37 to 41 lay out the RTL of release 1.1 with the flow of that release.
Runs 37 to 39 take the RTL with the first round of clock gating and the
structure changes, at commit b6f9b6c, which holds the new power grid, the
delay-cell hold repair, the scan order by clock gate, the constraints read
again on each stage's wires and the floorplan of run 36. Run 37 keeps the
clock tree's settings, run 38 aims the leaves at a 55 ps slew and run 39 at
45 ps with a skew bound of 45 ps, which commit ff798e2 takes. Run 40 is the
frozen RTL of commit 3fa5991 with that flow, and run 41 is run 40 with the
ECO stage of commit ebdd143, which aims setup repair at 5 ps. Run 42 is run
41 with the ECO stage of commit 81288b7, which takes out two 32 nm slivers of
M7 strap and their vias to M8 that the grid had left between the stacked node
cache macros; its routed DEF differs from run 41's in those four shapes alone.
Run 43 is the RTL of commit b2fe840, whose per-entry gated registers are
packed arrays so that the sign-off's RTL reader takes them as registers, on
the flow of commit 81288b7; synthesis gives the same cells under other names,
and the layout moved with them. Run 44 is run 43 with the ECO stage of commit
b62fdb6, which repairs slew and load again after hold repair, because a delay
cell of run 43 drove a macro pin at 374 ps of slew. Run 44 is the release
layout of release 1.1.

Records
-------

* `01_first_placement.rst`: the first placement at six slices, and why the
  slice count went to three.
* `02_reset_bounds_after_tree.rst`: the clock tree run in which the reset-pin
  bounds broke timing repair.
* `05_three_slices_cts.rst`: the clock tree at three slices, before the
  synthesis and constraint changes.
* `06_lvt_first_cts.rst`: the clock tree met after LVT-first synthesis and the
  constraint fixes, and what run 07 changed.
* `08_first_route_and_signoff.rst`: the first routed layouts, the first whole
  sign-off and the fixes that it called for.
* `09_checks_on_bad_inputs.rst`: each of the project's own checks failing on
  a bad input.
* `12_acceptance_and_port_valids.rst`: the ray table's commands decided at
  acceptance, the port valids taken off the clock gates, and the scan chains
  turned toward their inputs (runs 12 to 14).
* `15_signoff_pass.rst`: the two electrical misses of sign-off 3, the ECO's
  port-net mend, and sign-off 4 (runs 15 to 17).
* `18_bench_at_six_and_nine_slices.rst`: the nine bench runs on builds at 6
  and 9 slices, the trace of design review row R3, and the workload's miss at
  9 slices (run 18).
* `19_shift_mode_scan_port_timing.rst`: tester timing on the scan data ports
  in shift mode, and their setup and hold slack at SS and FF before and after.
* `20_views_read_back.rst`: the hand-off views of run 17, their checks, and
  the read-back of the timing models against the port budgets.
* `21_drc_windows.rst`: the sign-off's sampled DRC on the signed-off GDS with
  further seeds, and the windows that no draw has reached.
* `22_bench_above_seven_slices.rst`: the RTL above 7 slices, the bench at 6 to
  9 slices, and why the workload still misses at 8 and 9 (run 22).
* `23_handoff_sdc_read_back.rst`: the hand-off SDC files timed against the
  committed constraints, and why they are now written per corner (run 23).
* `24_clock_tree_levels.rst`: what sets the clock tree's insertion, four
  shallower trees that came earlier but cost hold buffers after routing, and
  how far the routed figures move for a small change of the tree (runs 24 to
  28).
* `29_power_grid.rst`: the power grid of release 1.1, where the static drop
  peaked and why, and the grids of runs 29 to 35.
* `36_floorplan_by_data_flow.rst`: where each unit's cells went in run 17,
  the corridor moved to the east edge, and the floorplan on a smaller die
  (run 36).
* `45_functional_eco.rst`: release 1.2's functional ECO on run 44, its patch,
  the runs that placed, repaired and routed it (runs 45 to 52), and the frozen
  layout.
* `53_release_1_3.rst`: release 1.3's repairs, why it is a new run in the
  released outline and pins, the hold trade and the port clocks of the ECO
  stage, and the tests that fail on release 1.2 (runs 53 to 57).
