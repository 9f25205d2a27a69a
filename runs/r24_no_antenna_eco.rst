R24: make signoff from a clean checkout, with the top's antenna ECO out of the build
====================================================================================

R23's ``make signoff`` failed at ``hcu_top_antenna``: the top's antenna ECO
ran the antenna joins once more on a top whose own flow already ends with
them, changed nothing, and sign-off refused the configuration
(``runs/signoff/hcu_top_antenna_r23.txt``)::

    ERROR frozen       0 of 1 items passed, 3 s
            error run: frozen.start is the final layout itself
    ERROR goals        7 of 12 items passed, 0 s
            error nets_rerouted: this run measured no figure nets_rerouted; ...
            (the same for cells_added, cells_removed, cells_resized, cells_moved)
    verdict: FAIL

R23's lane had also not been built by that ``make signoff``: its products
were marked up to date by hand after two script changes.

Change
------

At 6bb9f1c the ECO is out of the build, ``make signoff``, the own checks,
the hand-off and CI. Its stage recipe, the writer of its goals file,
``signoff/hcu_top_antenna.toml`` and CI's stand-in for that goals file are
kept in ``flow/set_aside/top_antenna_eco/``, and run at 6099478. The top's
own final layout, signed off by ``signoff/hcu_top.toml``, is the released
top, and every own check, report and hand-off view that read the ECO's
folder now reads it. Release 1.3's four goals that stood only in the ECO's
configuration (``power_mw`` at most 110.0, ``cell_area_um2`` at most
440,000, ``setup_slack_ns`` at least 0.100, ``hold_slack_ns`` at least
0.030) are in ``signoff/hcu_top.toml`` as they were; ``signoff validate``
accepts it. ``frozen`` and the ECO's own goals lapse with the ECO. No RTL,
limit, deck, check or layout stage changed. CI (``.ci/run`` on a clean
clone, system-only ``PATH``, empty ``HOME``) passed on 6bb9f1c.

The run
-------

R24 ran ``make signoff`` once, at 7cbbcfc (6bb9f1c's flow with its
documents), in a fresh clone with an empty build folder; no stage was
skipped, stopped or marked up to date by hand. Back-end sessions ran at
eight threads (``BACKEND_THREADS``; ``build/stage_times.txt`` prints
``NUM_CORES``, 4, in its thread column) and sign-off at eight
(``SIGNOFF_CORES``). ``make`` ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   MAKE EXIT 0

.. list-table::
   :header-rows: 1

   * - Part of the run
     - Started (UTC)
     - Took
   * - Lane: synthesis to its timing views, antenna joins in one round
     - 22:00:00
     - 56 min (detailed routing 26 min)
   * - Top: synthesis to GDS, antenna joins in two rounds
     - 22:56
     - 89 min (detailed routing 18 min, the two ECO rounds 50 min)
   * - ``signoff run signoff/hcu_lane.toml --record``
     - 00:25
     - 14 min
   * - ``signoff run signoff/hcu_top.toml --record``
     - 00:39
     - 19 min
   * - Own checks (``make own-checks``)
     - 00:58
     - 15 min, ending 01:13:39

The lane's joins placed 65 diodes and changed the wires of 92 nets (setup
after them +0.332471 ns); the top's, in two rounds, placed 73 diodes on 72
nets and changed the wires of 173, leaving the four ``cfg_in_data`` port
gates (12, 15, 16 and 21) that join their port through Metal4 with no
diffusion; the top's setup after them is +0.346248 ns. These are R23's
counts and slacks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - 
     - R23 (6099478)
     - R24 (7cbbcfc)
   * - ``make signoff``
     - fails at ``hcu_top_antenna`` (``frozen``, ``goals``); the lane's
       products marked up to date by hand
     - exit 0, every stage built from a clean checkout
   * - ``hcu_lane``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
   * - ``hcu_top``
     - ``SIGNOFF PASS``, 30 checks, ``goals`` 3 of 3
     - ``SIGNOFF PASS``, 30 checks, ``goals`` 7 of 7 (with release 1.3's
       four top goals)
   * - ``hcu_top_antenna``
     - ``SIGNOFF FAIL``: 29 passed, ``frozen`` and ``goals`` failed
     - not run (set aside)
   * - Lane setup, hold (ns); ``power_mw``; ``cell_area_um2``
     - +0.332, +0.056; 18.041; 543,740
     - +0.332, +0.056; 18.041; 543,740
   * - Top setup, hold (ns); ``power_mw``; ``cell_area_um2``
     - +0.346, +0.062; 99.101; 413,262
     - +0.346, +0.062; 99.101; 413,262
   * - Stricter antenna deck
     - 0 markers at all three layouts
     - 0 markers at ``hcu_lane`` and ``hcu_top``; the self-test fails the
       lane without its port diodes at 258
   * - Own checks
     - all pass (structure: the two tie targets open, pending)
     - all pass (structure: the two tie targets open, pending)

Every figure in the two sign-off excerpts, timings of the tools aside,
equals R23's, and ``runs/signoff.csv``, which ``--record`` writes, came
out unchanged for both levels; its rows of ``hcu_top_antenna`` were then
taken out, since no run writes them now. The top's picture
(``build/pnr/hcu_top/hcu_top.png``) is byte for byte R23's
``runs/top_route.png``.

The top's four release 1.3 goals as sign-off judged them in
``signoff/hcu_top.toml``: ``power_mw`` 99.101 (at most 110.0),
``cell_area_um2`` 413,262 (at most 440,000), ``setup_slack_ns`` +0.346
(at least 0.100) and ``hold_slack_ns`` +0.062 (at least 0.030).

The own checks (``runs/signoff/own_checks_r24.txt``): flat timing (slow:
setup +0.346 ns, hold +0.149 ns; fast: setup +1.752 ns, hold +0.060 ns),
hold buffers (lane 0.54%, top 4.00%), cells on clock nets, cell usage at
every stage, floorplan and scan, channels, the IR split (lane 0.051% and
0.056%, top 0.063% and 0.060%), lane latency, scan shift at both levels,
the four-state reset simulation, the reset-domain check, the structure
report (the lane's 987 clock buffers, ``core_clk`` insertion 1.975 ns mean
and 0.326 ns spread, the top's 20 balancing buffers; ties 616 against 599
and 431 against 413, open on the pending list) and the stricter antenna
deck on both final GDS files.

Excerpts: ``runs/signoff/hcu_lane_r24.txt``, ``hcu_top_r24.txt`` and
``own_checks_r24.txt``.

After the run, only text changed: the reasons of the two tie rows in
``signoff/pending`` name R24 beside R19, and the top's no longer names the
antenna ECO; the comment at the head of
``flow/backend/wire_signatures.tcl`` names the antenna joins as its users.
Neither changes a figure or a verdict: sign-off and the structure report
match a pending row by its name.

Still open
----------

- The tie targets (616 against 599 at the lane, 431 against 413 at the
  top) stand in ``signoff/pending``; sign-off and the structure report
  read them as open.
- Four gates of the top's ``cfg_in_data`` ports (12, 15, 16 and 21) have
  no diode; the chip's wire into those ports adds to their ratio.
- Sign-off's mutants check passes with the same survivors as R23 (lane 7
  and 29, top 6), described under Known weaknesses in the integration
  notes.

Not run
-------

- The hand-off views and power reports, the antenna margin report, and a
  second build to show that R24 repeats.
- Density rules and metal fill, and ATPG.
