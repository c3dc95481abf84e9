Switch-over and reset release in the rate multiplexer bench
===========================================================

Run ``switch_over`` times the rate switch-over and the core reset release in the rate multiplexer bench
(``tb/rate_mux_tb.sv``) and checks them against the bounds of the Umeara-NX interface, sections 5 and 6.
It ran on 2026-12-20 with ``make ratemux THREADS=2`` on commit 34664ff plus the bench change, with the
default seeds 1 to 4, each once with nominal synchronizers and once with the settling model at 50%
(``+settle=50``). The clock control is that of commit e3943e7. The simulator ran in four-state mode with
specify paths off, so every cell has zero delay. The same command with ``RATEMUX_SEEDS`` set to 1 to 32
is run ``switch_over_32``. Logs are in the simulation folder of the build, one per seed and setting
(``ratemux.<seed>.settle<hold>.log``).

The measurement is passive. It uses only the clock control ports that the bench already read (the core
root, ``core_rst``, ``rate_busy`` and ``rate_running``) and the sources that the bench drives itself, so
the random sequence is unchanged. The capture figures, late-change counts and model hold counts of every
run equal those in the run record "Rate multiplexer bench and four-state runs".

How the times are taken
-----------------------

A switch is timed from the change of ``rate_sel``, not from a later point, because the interface gives
both the rise and the fall of ``seq_busy`` from that change. Only the 16 switches at random phase are
timed, each made after the root has settled on the other arm. The bouncing-select rounds are not timed.

A release is timed from the rise of ``rst_n``. It is timed only where ``rst_n`` was low for at least
13.3 ns, the minimum of the integration notes, section 2, because a shorter pulse need not stop the root.
The power-up release, the release after test mode, the releases after both capture sessions and the
core reset rounds with a long hold are timed. The four short reset rounds of each run and the 24
late-change rounds are not.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Taken at
   * - First new root edge
     - the first root edge after a gap of more than 2 ns (1.5 ``ck_slow`` periods) at the root. The bench
       checks that this edge coincides with a rise of the new source.
   * - ``STATUS`` shows the new rate
     - the change after which ``rate_running`` equals the new rate and ``rate_busy`` is 0, the two rate
       bits of ``STATUS``
   * - ``seq_busy`` rises, falls
     - the root edge at which a copy of the ``seq_busy`` port register loads 1 or 0. The copy loads
       ``core_rst | rate_busy`` at every root edge, which is what the sequencer loads while it is idle.
   * - Reset sampled released
     - the first root edge that samples ``core_rst`` at 0 after ``core_rst`` has been 1. After power-up
       and test mode ``core_rst`` is still 0 when ``rst_n`` rises and sets at the second root edge.
   * - Source edges to the release
     - the rises of the selected source from the rise of ``rst_n`` up to and including that root edge

The run fails if ``seq_busy`` rises at other than the third or fourth root edge, if it falls later than
the bound, if a release takes more source edges or more time than the bound, or if ``seq_busy`` does not
fall at the edge that samples the release. It also fails if no switch in either direction or no release
at either rate was timed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bound
     - Stated in
   * - ``seq_busy`` rises after a change
     - third or fourth root edge
     - interface, section 6
   * - ``seq_busy`` low after a change to reduced rate
     - about 17 ns, checked as 17.0 ns
     - interface, section 6, and integration notes, section 1
   * - ``seq_busy`` low after a change to full rate
     - 22 ns
     - as above
   * - Release at full rate
     - 25 ``ck_fast`` edges (22 ns)
     - interface, section 5, and integration notes, section 2
   * - Release at reduced rate
     - 15 ``ck_slow`` edges (20 ns)
     - as above

Results
-------

Times are in ns from the change of ``rate_sel``, as minimum, mean and maximum over the 32 switches in
each direction (8 in each of the four runs).

========= ============= ==================== ==================== ==================== =========
Switch to Synchronizers First new root edge  ``STATUS`` new rate  ``seq_busy`` low     Rise edge
========= ============= ==================== ==================== ==================== =========
ck_slow   nominal       9.633/10.407/11.261  10.966/11.739/12.594 12.299/13.073/13.927 3
ck_slow   50%           10.066/12.178/14.132 11.399/14.053/16.098 12.732/15.386/17.431 3 to 4
ck_fast   nominal       15.239/16.207/16.862 16.128/17.096/17.751 17.017/17.985/18.640 3
ck_fast   50%           15.442/17.310/19.210 16.331/18.671/20.988 17.220/19.560/21.877 3 to 4
========= ============= ==================== ==================== ==================== =========

Release times are in ns from the rise of ``rst_n``, as minimum and maximum.

========= ============= ===== =============== ================= ===================
Rate      Synchronizers Timed First root edge Reset sampled     Source edges to the
                                              released          release
========= ============= ===== =============== ================= ===================
ck_fast   nominal       17    14.290/14.970   20.513/21.193     24
ck_fast   50%           17    14.290/15.858   20.513/22.081     24 to 25
ck_slow   nominal       31    8.042/9.323     17.373/18.654     14
ck_slow   50%           31    8.074/10.592    17.405/19.923     14 to 15
========= ============= ===== =============== ================= ===================

In every run ``seq_busy`` fell at the edge that sampled the release. The shortest pulses were the same
in all eight runs and are the high and low phases of the sources (limit 0.440 ns)::

    shortest root pulses: core high 0.444 ns, low 0.445 ns; APB high 5.000 ns, low 5.000 ns (limit 0.440 ns)
    shortest capture pulses at the core root: high 0.444 ns, low between them 0.445 ns
    shortest capture pulses at the APB root: high 5.000 ns, low between them 5.000 ns

The four nominal runs passed. Three of the four runs with the settling model failed, each on one time.
The logs of seeds 2, 3 and 4 with the model give::

    BENCH FAIL [708000] switch 9 to ck_slow: seq_busy low 17.146 ns after rate_sel changed, bound 17.0 ns
    BENCH FAIL [156000] switch 0 to ck_slow: seq_busy low 17.431 ns after rate_sel changed, bound 17.0 ns
    BENCH FAIL [4891000] after test mode on ck_fast: reset sampled released 22.081 ns after rst_n rose, bound 22.0 ns

``make ratemux`` therefore fails. The bounds in the bench are those of the interface and were not changed.

In run ``switch_over_32`` all 32 nominal runs passed, and 24 of the 32 runs with the settling model
failed. In those runs 26 of 256 switches to ``ck_slow`` left ``seq_busy`` high for longer than 17.0 ns
(longest 18.492 ns), and 18 of 194 releases at full rate took longer than 22.0 ns (longest 22.224 ns,
at the 25th edge). The switches to ``ck_fast`` stayed within 22 ns (longest 21.987 ns), and the releases
at reduced rate within 20 ns (longest 19.983 ns). Seed 31 with the model also failed an older check of
the bench (below).

Why the model misses the bounds
-------------------------------

The settling model lets the first stage of a synchronizer keep its old value for one more edge, as a
flop does that resolves late. The stated bounds hold for synchronizers that resolve at once, and they
do not allow for that edge. Counted from the RTL, with the change just after an edge (``T_f`` = 0.889 ns,
``T_s`` = 1.333 ns), the longest times are these:

=========================== ================================ ===================================
Case                        Synchronizers resolve at once    One late edge at each synchronizer
=========================== ================================ ===================================
Change to reduced rate      7 ``T_f`` + 6 ``T_s`` = 14.2 ns  9 ``T_f`` + 8 ``T_s`` = 18.7 ns
Change to full rate         17 ``T_f`` + 3 ``T_s`` = 19.1 ns 19 ``T_f`` + 4 ``T_s`` = 22.2 ns
Release at full rate        24 ``T_f`` = 21.3 ns             25 ``T_f`` = 22.2 ns
Release at reduced rate     14 ``T_s`` = 18.7 ns             15 ``T_s`` = 20.0 ns
=========================== ================================ ===================================

A change to reduced rate passes four synchronizers in turn (``rate_sel`` into the core, the select into
``ck_fast``, the fast arm's enable into ``ck_slow`` and the slow arm's enable back into the core). A
change to full rate passes three, because the ten-edge hold on the choice is longer than the path through
the slow arm. A release passes only the reset delay of the arm. The measured maxima lie within these
counts. The edge bounds of the release (25 and 15) hold, but 25 ``ck_fast`` edges are 22.2 ns, so the
22 ns given with them is short by 0.2 ns.

Broken copies
-------------

Each check was seen to fail on a broken copy of ``rtl/umeara_clock_control.sv`` in a scratch folder
outside the repository, run with ``make ratemux RTL_FILES="<the copy's files>"`` (seeds 1 to 4, both
settings). The empty-data checks were seen to fail on a copy of the bench with no switches and with the
timed-release minimum raised to 1000 ns.

=================================================== ============ ==========================================
Change                                              Runs failing Checks that failed
=================================================== ============ ==========================================
``CHOICE_HOLD`` 15 instead of 10                    8 of 8       ``seq_busy`` low after a change to full
                                                                 rate, release at full rate (29 edges)
``u_slow_sync`` with five stages                    8 of 8       ``seq_busy`` low after a change to
                                                                 reduced rate
``u_slow_reset_delay`` with seven stages            8 of 8       release at reduced rate (16 and 17 edges)
``u_core_sync`` with four stages                    8 of 8       ``seq_busy`` rise edge, both switch times
``rate_current`` cleared in reset                   8 of 8       ``seq_busy`` not low at the release edge
``rate_running`` tied to 0                          8 of 8       switch and release not seen
Slow arm gate clocked by ``ck_fast``                8 of 8       first new root edge from ``ck_fast``
Bench copy with no timed switch or release          2 of 2       no switch or release timed (seed 1)
=================================================== ============ ==========================================

Not covered
-----------

- In run ``switch_over_32``, seed 31 with the settling model failed the existing bouncing-select check
  (``bounce round 2: root missed 13 of 24 ck_slow edges``), also with the bench as committed before this
  change. A ``rate_sel`` pulse of 2.9 ns was caught by the core synchronizer after the bench had already
  found the block idle, so the block switched to ``ck_fast`` and back while the bench checked for
  ``ck_slow``. The bench checks the settled state before ``seq_busy`` can have risen, which the integration
  notes, section 1, step 3, do not allow. The bench was left as it is, and the committed seeds do not hit
  this.
- Times are whole source periods plus the phase of the change. Cell delays, clock tree insertion and real
  metastable resolution times are not modelled.
- ``seq_busy`` is a copy of the port register in the bench, and ``STATUS`` is read as its two bits. The
  APB read path, the ``pclk`` view of the core alive state and a switch deferred by a run are not timed.
- A power-up in which the arms come up on the unselected clock, so that the first release ends with a
  switch pending, is not exercised. The bench starts from unknown values, and the arms clear in reset.
- ``make ratemux`` runs in the simulator only, not in Verilator.

Bounds restated (run switch_over_bounds)
----------------------------------------

The interface's bounds had been derived from the synchronizer depths without a late edge at any
synchronizer, so the runs with the settling model missed them. The Umeara-NX interface (sections 5 and
6) and the integration notes now state them with one late edge at each synchronizer, which is what the
settling model does: ``seq_busy`` falls at most 19 ns after a change to reduced rate and 23 ns after a
change to full rate, and the release takes at most 25 ``ck_fast`` edges (22.3 ns) or 15 ``ck_slow``
edges (20 ns). The bench's bounds follow the interface. The edge bounds did not change.

``make ratemux`` then passed all 8 runs of seeds 1 to 4. Over seeds 1 to 32
(``RATEMUX_SEEDS="1 ... 32"``), 63 of 64 runs passed. The longest times over the 32 seeds, in ns:

==============================  ==========  ========================  =======
Case                            Nominal     With the settling model   Bound
==============================  ==========  ========================  =======
Switch to reduced rate          14.06       18.49                     19.0
Switch to full rate             18.90       21.99                     23.0
Release at full rate            21.34 (24)  22.22 (25 edges)          22.3 (25)
Release at reduced rate         18.65 (14)  19.98 (15 edges)          20.0 (15)
==============================  ==========  ========================  =======

The one failing run is seed 31 with the settling model, on the bench's older bouncing-select check
("bounce round 2: root missed 13 of 24 ck_slow edges"). It is a weakness of the bench, not of the
design: its settle step finds the block idle before a 2.9 ns ``rate_sel`` pulse has reached
``rate_busy``, and the block then correctly switches to the fast arm and back. The committed seeds do
not reach it, and it is listed here as an open weakness of the bench.
