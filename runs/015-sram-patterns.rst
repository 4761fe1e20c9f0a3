Stuck-at patterns through the SRAMs, repeatable at one thread count
===================================================================

Release 1.5 left the lane's stuck-at coverage at 92.10%, with 14,660 faults in
the SRAMs' shadow, and its figures moved with the machine's load, because the
search through the SRAM models stopped on wall-clock budgets. This run
changes the test generator, the hand-off views and nothing else. It was made
with ``make signoff SIGNOFF_FLAGS=--record`` on commit ``c9258d4`` in a clean
worktree from an empty build folder (119 minutes), followed by the
project's checks, the ECO's checks, the coverage runs and ``make atpg-check``
on that build. ``git diff 52f1adb c9258d4 -- rtl/ flow/ constraints/ designs/
eco/test_pins.tcl eco/test_pins.patch`` is empty, so the layouts, netlists
and ECO are release 1.5's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (record run)
   * - ``gdec_lane``
     - PASS, 27 checks
   * - ``gdec``, ``gdec_x4``
     - OPEN on mutants, 28 checks pass each
   * - ``gdec_lane_eco``
     - PASS, 29 checks
   * - ``gdec_eco``, ``gdec_x4_eco``
     - OPEN on mutants, 29 checks pass each

``record`` left ``runs/signoff.csv`` unchanged, so every figure that it keeps
(slack, power, cells, wire length) is run 014's. The release runs
(``--release``) were not repeated.

Every ECO stage found release 1.4's digests in ``eco/start.sha256`` before it
edited, so each level's databases are those of run 014.

The generator
-------------

Two things held the lane back. The search of patterns of three pulses ran
each fault through a SAT encoding of the whole lane over three frames, which
took seconds a fault and stopped on a wall-clock budget, so a run found a few
dozen such patterns and its classes moved with the load. And the lane's
queue and atlas SRAMs cannot read back their own write in three pulses at
all. A small probe of the SAT encoding (one SRAM's read of a word written
earlier in the capture, nothing else asked) gave:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 3 pulses
     - 4 pulses
     - 5 pulses
   * - ``u_arith.u_ctx_ram``, ``u_ctxunit.u_angular_ram``, ``u_ctxunit.u_planar_ram``
     - found
     - found
     - found
   * - ``u_occ.u_atlas_ram``, ``u_queue.u_queue0_ram``, ``u_queue.u_queue1_ram``
     - proved impossible
     - proved impossible
     - found

A queue SRAM is written while the other is read, and the two swap only at a
level change, after which the streams restart from row 0. So a capture must
write, swap, request and read before the read data exists.

The generator now sets the SRAM shadow apart after the patterns of one pulse
and the proofs (a fault at an SRAM pin, or one that no capture frame detects
with every SRAM read unknown and no SRAM input observed) and then makes
RAM-sequential patterns in rounds. One SAT encoding of a six-pulse capture asks
each SRAM of the level to read, after its first pulse, a word written earlier
in the capture, and serves eight patterns, each with the solver's phases drawn
from its own seed, so what the reads leave free is random. Eight such streams
make a round of 64 patterns. Each stream puts one SRAM first, one stream for
each SRAM and the other two for the SRAMs with the most shadow faults left, and
the other SRAMs' reads are dropped where the solver's core shows that they
cannot hold together. Each round is fault-simulated on every fault left, and
the rounds stop after three in a row that detect fewer than one in 2,000 of
the shadow. SRAM words are unknown until written, and a read of an unwritten
word or without ``ce_in`` is unknown. At seven pulses the encoding passed its
cell limit in every stream, and at five the lane reached 94.19% in a trial.

The search of two and three pulses then takes at most 128 faults, those
outside the shadow first. Every limit of the generator is a count, and the
only wall-clock limit is make's (``ATPG_TIME_LIMIT``, 2 hours), which leaves no
results when it strikes.

One defect of the fault simulator showed on the way: each fault took four
ticks of the simulator's marks, one a frame, so with five frames the last one
shared its tick with the next fault's first, and cells of the next fault were
taken as visited. Each fault now takes eight ticks. In a five-pulse trial the
fix raised the lane's RAM-sequential detections from 9,539 to 10,438.

The report gives every limit in its section ``Search limits``:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - conflicts a search, one pulse and the proofs
     - 20,000
   * - conflicts a search of two or three pulses
     - 5,000
   * - cells encoded a search, over all frames
     - 400,000
   * - random batches of 64 patterns, at most
     - 200
   * - RAM-sequential rounds of 64 patterns, at most (run at the lane)
     - 40 (20)
   * - pulses of a RAM-sequential capture
     - 6
   * - faults that the search of two and three pulses targets, at most
     - 128
   * - seed
     - 1

Repeatability
-------------

The ECO lane ran three times on the same netlist (sha256 ``5b021e11...``):
twice at 4 threads and once at 6, each beside other heavy work (this run's
sign-off, the other coverage runs), with the machine's load between 8 and 20
on 15 cores. None ran on an idle machine. ``python3 scripts/atpg_compare.py``
found all three the same:

.. code-block:: text

   report.txt without its run time   cc1370983e9cdf8f...
   patterns.txt                      7e325f3376360492...
   faults.txt                        5fd1500cd9033f05...
   ATPG REPEAT PASS

A different thread count does not change the results: each search runs alone
on its own encoding, and work that threads share is merged in the order of
its slices, not of the threads.

Coverage
--------

.. list-table:: Stuck-at coverage by fault class (run 015)
   :header-rows: 1

   * - Level
     - Netlists
     - Test coverage
     - DC
     - DT
     - UT
     - UU
     - UR
     - PB
     - SR
     - MA
     - UD
     - ND
     - All
     - Patterns
     - Shift cycles
     - Run time
   * - ``gdec_lane``
     - release 1.4
     - 92.25%
     - 35,576
     - 137,662
     - 46
     - 0
     - 7,644
     - 1,420
     - 13,043
     - 0
     - 50
     - 31
     - 195,472
     - 3,348 (3 of 3, 145 of 6 pulses)
     - 1,892,185
     - 1360 s
   * - ``gdec_lane``
     - ECO
     - 95.00%
     - 35,574
     - 142,769
     - 46
     - 0
     - 7,703
     - 8
     - 9,272
     - 0
     - 100
     - 0
     - 195,472
     - 3,636 (124 of 6 pulses)
     - 2,054,905
     - 2203 s
   * - ``gdec``
     - release 1.4
     - 96.15%
     - 16,853
     - 46,811
     - 67
     - 0
     - 2,351
     - 856
     - 825
     - 0
     - 84
     - 783
     - 68,630
     - 676 (11 of 6 pulses)
     - 382,505
     - 1519 s
   * - ``gdec``
     - ECO
     - 97.45%
     - 16,831
     - 47,559
     - 67
     - 8
     - 2,478
     - 120
     - 620
     - 0
     - 111
     - 836
     - 68,630
     - 795 (33 of 6 pulses)
     - 449,740
     - 994 s
   * - ``gdec_x4``
     - release 1.4
     - 95.84%
     - 18,206
     - 50,277
     - 69
     - 0
     - 2,518
     - 833
     - 1,239
     - 0
     - 81
     - 819
     - 74,042
     - 697 (9 of 6 pulses)
     - 394,370
     - 1556 s
   * - ``gdec_x4``
     - ECO
     - 97.42%
     - 18,186
     - 51,281
     - 69
     - 24
     - 2,642
     - 122
     - 646
     - 0
     - 103
     - 969
     - 74,042
     - 819 (26 of 6 pulses)
     - 463,300
     - 1011 s

Run times are wall-clock at 4 threads beside other work. Release 1.4's
netlists keep every gate's test pin on ``test_mode``, so their ENA faults stay
PB. Summed over each block of release 1.4's netlists, ``gdec`` reaches 92.66%
and ``gdec_x4`` 92.57%.

Summed with the lane's classes once for each lane and the top's once (``make
coverage-block``), the ECO's block ``gdec`` has 599,419 of 629,246 testable
faults detected (95.26%) and ``gdec_x4`` 782,839 of 822,199 (95.21%).

.. list-table:: Faults on the gates' ENA pins by gate kind (run 015)
   :header-rows: 1

   * - Level
     - Kind
     - Gates
     - Release 1.4
     - ECO
   * - ``gdec_lane``
     - unit
     - 8
     - PB 16
     - DT 16
   * - ``gdec_lane``
     - bank
     - 144
     - PB 288
     - DT 288
   * - ``gdec``
     - block
     - 1
     - PB 2
     - DT 2
   * - ``gdec``
     - lane
     - 3
     - PB 6
     - DT 6
   * - ``gdec``
     - port
     - 3
     - PB 6
     - DT 6
   * - ``gdec``
     - bank
     - 55
     - UR 2 PB 108
     - DT 108 UR 2
   * - ``gdec``
     - unit
     - 23
     - UR 2 PB 44
     - DT 28 UR 18
   * - ``gdec_x4``
     - block
     - 1
     - PB 2
     - DT 2
   * - ``gdec_x4``
     - lane
     - 4
     - PB 8
     - DT 8
   * - ``gdec_x4``
     - port
     - 4
     - PB 8
     - DT 8
   * - ``gdec_x4``
     - bank
     - 58
     - UR 2 PB 114
     - DT 114 UR 2
   * - ``gdec_x4``
     - unit
     - 23
     - UR 2 PB 44
     - DT 28 UR 18

The lane's shadow holds 20,879 faults when the RAM-sequential rounds begin
(run 014 left 14,660 of them in SR, counted after its search). The rounds
detect 11,607 of them with 124 patterns, the search of two and three pulses
none, and 9,272 stay in SR. Each cell below gives the faults in the shadow,
then those left:

.. list-table:: SRAM shadow of the ECO lane by SRAM and pin group: faults in the shadow, then left undetected (run 015)
   :header-rows: 1

   * - SRAM
     - address
     - data in
     - enables
     - clock
     - data out
     - write side
     - read side
     - other
   * - none (``other``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 960, 435
   * - ``u_arith.u_ctx_ram``
     - 16, 12
     - 256, 0
     - 4, 4
     - 2, 2
     - 256, 0
     - 2,044, 243
     - 1,427, 134
     - 
   * - ``u_ctxunit.u_angular_ram``
     - 14, 14
     - 124, 4
     - 4, 3
     - 2, 2
     - 120, 0
     - 1,588, 428
     - 445, 61
     - 
   * - ``u_ctxunit.u_planar_ram``
     - 16, 14
     - 124, 4
     - 4, 3
     - 2, 2
     - 120, 0
     - 584, 233
     - 300, 60
     - 
   * - ``u_occ.u_atlas_ram``
     - 16, 0
     - 256, 0
     - 4, 4
     - 2, 2
     - 256, 0
     - 538, 371
     - 512, 14
     - 
   * - ``u_queue.u_queue0_ram``
     - 16, 16
     - 255, 66
     - 4, 2
     - 2, 2
     - 252, 63
     - 1,900, 848
     - 7,779, 5,952
     - 
   * - ``u_queue.u_queue1_ram``
     - 16, 16
     - 255, 69
     - 4, 2
     - 2, 2
     - 252, 66
     - 146, 119
     - 
     - 
   * - all
     - 94, 72
     - 1,270, 143
     - 24, 18
     - 12, 12
     - 1,256, 129
     - 6,800, 2,242
     - 10,463, 6,221
     - 960, 435

Enables are the write and chip enables. The write side holds the logic,
flops and clock cells behind an SRAM's input pins, the read side the logic
that its read data reaches within a frame. Of what is left, 5,952 faults lie
on the read side of the first queue SRAM, which its twin's reads share. By the
RTL, a queue stream restarts at entry slot 0 after the swap, so its slots 2
and 3 take data only from a second row read, and its laser fields pass only
through the copy stream, which reads last; six pulses reach neither often. We
did not count the faults left by slot. The 22 ENA faults of release 1.5's
bank gates behind the SRAMs are all detected: every bank gate's ENA pin is DT
(288 of 288).

Views and CI
------------

``make signoff`` built both sets of hand-off views: release 1.4's in
``build/views/`` and the ECO's in ``build/eco/views/``, each with GDS, LEF,
Liberty at SS, TT and FF, netlists with and without fill, SPEF, and the SDC of
both modes at each corner for ``gdec`` and ``gdec_x4``, and the lane's
netlists, SPEF, LEF and Liberty. The name check passed on all six levels
(``VIEW NAMES PASS``, 7 views for the lane and 14 for each top). The ECO's
tops merge the lane ECO's GDS, and their empty cells are only the kit's three
SRAMs.

``.ci/run`` passed on a clean clone of ``c9258d4`` with an empty ``HOME`` in
1,650 seconds (27.5 minutes), with nothing else running on the machine. It
stays under 30 minutes, so nothing was taken out of it.

What failed or was not checked
------------------------------

- The independent simulation check (``make atpg-check`` on the ECO's sets)
  fails at every level, on the six-pulse patterns only: 16 of 141 items at
  the lane, 12 of 127 at ``gdec`` and 11 of 133 at ``gdec_x4``. Of the 17
  six-pulse patterns that the lane's sample drew, 16 disagree. Some expect 0
  or 1 in unload bits where the simulation gives x (chain 4, samples 408 to
  498 at the lane), and some list in ``sram_reads`` an SRAM whose read data
  the simulation shows unknown before the last pulse. The second kind is in
  part a mismatch of definitions: the generator lists an SRAM whose read is
  known in any frame after the first, and the check asks for it in the last.
  The first kind means that the generator's model and the simulation's
  differ on six-pulse captures, and the cause was not found in this run. Every
  sampled fault agreed (detected ones flip the unload, undetected ones do
  not), and the patterns of one pulse all agree. Until the cause is found, the
  RAM-sequential part of the coverage, and with it the lane's 95.00%, is not
  confirmed by the independent simulation; the lane's target is listed in
  ``signoff/pending``.
- The lane reaches 95% by six faults. The base runs (release 1.4's netlists)
  use the same generator, and were not checked in the simulator.
- UD holds 100 faults at the lane, 111 at ``gdec`` and 103 at ``gdec_x4``:
  every search of two or three pulses of the 128 targeted ran out of its
  5,000 conflicts at the lane. 8,898 shadow faults of the lane were not
  targeted by that search at all (its fault limit).
- The release runs (``--release``) were not repeated.
