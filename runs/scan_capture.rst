Scan capture on the routed netlist
==================================

The capture testbench (``tb/scan_capture_tb.sv``) loaded three pseudo-random patterns into all 16
chains of the routed netlist of the capture RTL, let the block capture each one with its functional
clocks, unloaded the chains and compared every unloaded bit with a prediction from the RTL. It ran once
with ``ck_fast`` and once with ``ck_slow`` as the capture arm. The netlist is ``build/pnr/final.v``
with its stitching record ``build/pnr/scan_chains.txt`` (SHA-256 ``65e8fa5f`` and ``f7bb61cf``),
copied into a build folder of its own and run with::

    make scan-capture BUILD=<folder> THREADS=2
    make scan-capture-inject BUILD=<folder> THREADS=2

Both runs took the simulator's four-state mode with timing checks and specify paths off, as the scan
shift run does, so every cell has zero delay. The kit's RVT models stand in for the LVT and SLVT cells
(``scripts/scan_cells.py``). ``make scan-capture`` took 92 s and ``make scan-capture-inject`` 3 min 6 s.
The placed netlist of the same run (``build/pnr/3_place.v``, ``SCAN_NETLIST=`` on the command line)
gave the same figures.

Procedure
---------

The testbench follows the Umeara-NX interface, section 9 (Scan test). With ``ck_fast``, ``ck_slow``
and ``pclk`` running throughout, it holds ``rst_n`` and ``presetn`` low for 200 ns, raises
``test_mode`` with ``scan_clk`` low, then ``scan_en``, and releases both resets with ``rate_sel`` at 0
(fast arm) or 1 (slow arm). Each pattern then goes through these steps.

#. Give ``net_data``, ``seq_run``, ``net_strobe`` and the APB inputs new pseudo-random values, which
   hold through the capture.
#. Shift 748 bits into every chain at 100 MHz, unloading the previous pattern at the same time.
#. Stop ``scan_clk`` low and drop ``scan_en`` after a pause of 10 to 20 ns, drawn per pattern so that
   the captures meet the free-running clocks at different phases.
#. Hold ``scan_en`` low for 120 ns, raise it and wait 55 ns before the next shift edge.

While ``scan_en`` is low the testbench counts the pulses at both roots. It expects exactly two core
root pulses, each on an edge of the capture arm, then two APB root pulses on edges of ``pclk`` that
start after the last core pulse has ended, and no pulse shorter than 440 ps.

The prediction comes from the RTL in the same simulator, with the same port sequence. After the last
shift edge of each load the testbench deposits the loaded value into every RTL register bit that a
chain position names (a force and release, which the register keeps until its next edge), runs the
capture and reads the registers back before the next shift edge. ``scripts/scan_map.py`` writes the
mapping. It traces each chain from ``scan_in`` to ``scan_out`` against the stitching record and takes
the RTL register and bit from each flop's instance name, which synthesis derives from the RTL name
(``u_egress.switch[9].macro_word[37]$_DFF_P_`` is bit 37 of ``u_egress.switch[9].macro_word``). It
fails on any chain that differs from the record, any scan flop on no chain, any name it cannot parse,
two flops that name the same bit, and any flop whose clock does not trace to a root. The root of a
flop is told by the clock ports that the OR cell above it merges, because the clock tree clones the
root cells. A flop named after no RTL register stops the RTL run at compilation.

The scan flops have only ``QN``, so position *p* (0 next to ``scan_in``) holds the bit driven in shift
cycle 747 - *p* of the load, inverted *p* times, and each unloaded bit is inverted once per flop it
has passed.

Results
-------

Both arms passed. All 11,968 scan flops are on the chains, 11,622 on the core root and 346 on the APB
root. They name 335 RTL registers. One RTL bit, ``u_sequencer.step_valid[8]``, has no flop because
it has no load, and is not checked.

========  ====  ======  ========  ======  ===========  ===========  =======
Arm       Root  Chains  Compared  Masked  Macro data   One later    Changed
========  ====  ======  ========  ======  ===========  ===========  =======
fast      core  16      14,898    19,968  11,776       8,192        4,121
fast      APB   2       1,038     0       0            0            40
slow      core  16      10,802    24,064  12,800       11,264       4,330
slow      APB   2       1,038     0       0            0            45
========  ====  ======  ========  ======  ===========  ===========  =======

Every compared bit matched, so the mismatch column is left out. *Changed* counts the compared bits
that the capture moved away from their loaded value. Each pattern gave two core root pulses of the
capture arm (shortest 0.444 ns with ``ck_fast``, 0.667 ns with ``ck_slow``) and then two ``pclk``
pulses at the APB root. The last ``pclk`` pulse ended 65.0 to 68.4 ns after ``scan_en`` fell with the
fast arm and 74.6 to 77.2 ns with the slow arm, against the 120 ns that the interface sets::

    scan-capture: capture: pattern 1: 2 core root pulses of ck_slow (shortest 0.667 ns), then 2 APB root pulses of pclk, the last ending 74.6 ns after scan_en fell
    scan-capture: capture: slow arm, core root: 16 chains, 10802 bits compared, 24064 masked (macro read data 12800, macro read data one register later 11264), 0 mismatches, 4330 changed by the capture
    scan-capture: PASS slow arm capture

Masked bits
-----------

A bit is masked only for one of the reasons below. A bit that the RTL leaves unknown for any other
reason fails the prediction run.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Reason
     - Registers (bits per pattern)
     - Why the bit cannot be predicted
   * - Macro read data
     - macro-edge registers ``switch[*].macro_word`` and ``macro_slice[*].word`` (4,608)
     - The macros are idle in test mode, so these registers capture the last word read before it, which
       no pattern sets. The macro model gives unknown read data when idle. Masked only where the RTL
       predicts an unknown, that is, where the register's gate was open on a capture pulse.
   * - Macro read data one register later
     - select registers ``switch[*].select`` and ``select_group[*].group_select`` (4,608)
     - They take the macro-edge registers on the second pulse. Masked only where the RTL predicts an
       unknown.

The script finds both groups by tracing forward from the macros' read data pins, one and two flop
stages. No synchronizer is masked. The synchronizers between the core and APB roots
(``u_config_core.u_request_sync`` and ``u_apb_loader.u_core_sync``) sample a register of the other
root that holds still, because the roots capture one after the other. The one scan flop that samples a
rate multiplexer flop, the first stage of ``arm_enable[1]`` in ``u_clock_control.u_core_sync``, sees a
constant 0 with the fast arm. With the slow arm its source and the core root both come from
``ck_slow``, so the path is timed with hold in the reduced mode.

Broken inputs
-------------

``make scan-capture-inject`` predicted the fast arm again and ran each broken input against it. Every
one failed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Broken input
     - Result
   * - Flop ``u_config_core.ack`` renamed so that its name does not parse
     - ``scan_map: FAIL chain 11 position 57: no RTL register in u_config_core.ack$_DFF_P_spare``
   * - Flop renamed to ``u_config_core.ack_spare``
     - RTL run stops at compilation, ``ack_spare is not declared``
   * - Prediction with one bit flipped (pattern 0, chain 0, position 100)
     - 1 bit differs, ``BENCH FAIL 1 findings``
   * - ``D`` of ``u_sequencer.seq_busy`` tied to ``scan_en``
     - position 360 of chain 10 unloads 0 where 1 is predicted, in all 3 patterns
   * - ``D`` of ``u_config_core.errors[1]`` tied to ``scan_en``
     - 1 bit wrong in patterns 1 and 2
   * - ``D`` of ``u_apb_loader.apb_pready`` tied to ``presetn``
     - position 110 of chain 11 unloads 1 where 0 is predicted, in all 3 patterns
   * - ``D`` of ``u_clock_control.fast_last`` tied to ``scan_en``
     - 119 core root pulses and no APB pulse, then unknown unloads

The pulse count and the changed-bit count also failed on the placed netlist and the RTL from before
the capture change, which give no capture pulse (``0 core root pulses``, ``capture changed no bit of
the core root``). That was a development run of an earlier state of the testbench, and it is not part
of the make targets.

Open and unchecked
------------------

- Zero delay. The capture pulses, the scan enable tree and the paths between the two pulses are
  timed by the timing runs, not by this simulation. The slow-arm case of ``arm_enable[1]`` into
  ``u_clock_control.u_core_sync`` matches the RTL here only if the reduced mode meets hold on that path,
  which this run does not check.
- With idle macros, 57% of the core root's bits with the fast arm and 69% with the slow arm are
  masked, almost all of them macro-edge and select registers. The paths from the macros through these
  registers are not checked by this run.
- One seed, three patterns per arm. The port values are pseudo-random and are not chosen to reach
  particular paths.
- A whole RTL register with no flop in the netlist would not be noticed by the mapping. Only registers
  with some bits on the chains are checked for missing bits.
- The testbench ends in test mode. Leaving test mode is run only by the scan shift run.
- The testbench has not been run in Verilator.
- Neither target is part of ``make ci`` or ``make own-checks``, and the tool notes have no row for
  them yet.
