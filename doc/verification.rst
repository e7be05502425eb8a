=====================================
Sanderling-AEC verification
=====================================

1 Scope
=======

The top-level testbench ``tb/aec_tb.sv`` checks the block at its ports
against the reference model ``model/aec_model_pkg.sv``. It instantiates the
design once as ``dut``, overrides no parameter, reaches no signal inside the
design, uses no DPI and writes no file. The file list ``tb/aec_tb.f`` names
the package, the tables, the design, the memory and cell models, the
reference model and the bench, in that order.

Each run is chosen with ``+test=NAME`` and an optional ``+seed=N``. The clock
period comes from ``+period_ns``, which the sign-off flow appends last. A run
ends with the line ``BENCH PASS``, or prints ``BENCH FAIL`` with the reason
and the bench state and stops through ``$fatal``.

2 Environment
=============

2.1 Clocks and resets
---------------------

``clk`` has the period of ``+period_ns``; ``axi_clk`` is generated from it,
divided by two with rising edges aligned. ``scan_en`` is 0 throughout, and
``test_mode`` is 0 except in the ``testmode`` run, which holds it at 1 from
power-up. Reset pins change a fraction of a period after a rising edge,
never on an edge. The bench judges no output before the first reset has
acted, so runs from a random power-up state are valid.

2.2 Stimulus
------------

The bench drives and samples every port at the falling edge of ``clk``. Its
own random generators, one for the signals, one for test decisions and one
for each process that runs on a clock edge, make the stimulus independent of
``$urandom`` and of the order in which the simulator runs processes within
an edge.

The input source offers instants either at a fixed period (2,604 cycles is
48 kHz at 125 MHz) or as fast as ``in_ready`` allows, and can hold a hop's
last sample until the test releases it. The signals are built per instant:

.. list-table:: Stimulus
   :header-rows: 1

   * - part
     - content
   * - reference
     - uniform white noise, amplitude 2^20
   * - echo
     - reference through a three-tap path per microphone, delays 0 to 12
       samples, gains below 0.3
   * - near-end noise
     - uniform, amplitude 2^8 to 2^12
   * - near-end speech
     - a tone at the centre of one band, amplitude 2^21
   * - impulse
     - 2^22 at one instant on one microphone, with the reference silent

2.3 Checks in every run
-----------------------

.. list-table:: Checks
   :header-rows: 1

   * - check
     - rule
   * - output data
     - every output frame equal to the model's, bit for bit
   * - output count
     - every frame the design may release arrives, and no other
   * - output pacing
     - frame ``j`` becomes valid only after input instant ``j`` was
       accepted
   * - stream rules
     - ``out_valid``, ``out_tag`` and ``out_data`` held until the transfer;
       tags 0 to 3 in order; no unknown values after reset
   * - hop spacing
     - a hop's last sample is accepted no earlier than the previous pass
       ends, from the ports and ``HOP_CYCLES``
   * - core reset
     - ``in_ready`` and ``out_valid`` 0 while the core is in reset,
       ``in_ready`` 0 for the 512 cycles of the memory clear and 1 soon
       after
   * - AXI rules
     - responses held until accepted; no response without a request; all
       ready and valid outputs 0 while the AXI side is in reset; every
       request answered within 24,000 ``axi_clk`` cycles
   * - status
     - when idle: ``HOP_COUNT`` equal to the hops accepted, ``FREEZE`` equal
       to the model's flags, ``TAG_ERROR`` as the framing rules give,
       ``OVERRUN`` set exactly when ``HOP_CYCLES_MAX`` exceeds 9,000
   * - watchdog
     - no transfer on either stream or the bus for 100,000 cycles, or more
       than 6,000,000 cycles in all, ends the run with ``BENCH FAIL``

Where two outcomes are legal and the ports cannot tell which happened, the
bench keeps a model for each and lets the outputs or a window read decide;
an outcome matching neither fails.

2.4 Bus master
--------------

The write and read masters each take one request at a time and can delay
every channel by a random number of ``axi_clk`` cycles. Once an address has
been accepted, the master drives a random other address on ``AWADDR`` or
``ARADDR``, as AXI4-Lite allows, so a slave that samples the address after
its handshake writes or reads the wrong register. The master can also hold
the write data back until some cycles after the address handshake.

3 Runs
======

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 50 16 20

   * - run
     - content
     - review findings
     - figures
   * - ``workload``
     - 114 hops at 48 kHz with all features on, ``MU`` 0x8000: impulse on
       microphone 0 with the reference silent, then echo with near-end
       noise and eight hops of near-end speech on microphone 2; status,
       freeze flags and taps read between passes; eight hops back to back
       at the end
     - DR-11, DR-16
     - ``hop_cycles``, ``latency_samples``, ``realtime_from_ns``,
       ``realtime_to_ns``
   * - ``echo``
     - 160 hops back to back, adaptation and detection on, suppressor off,
       ``MU`` 0x8000; ERLE from the outputs in segments of 100 samples;
       taps and history read back; ``OVERRUN`` and its clearing when a pass
       exceeds 9,000 cycles
     - DR-06 (built at two lanes)
     - ``erle_db``
   * - ``doubletalk``
     - echo for 28 hops, then 20 hops one at a time with a tone on
       microphone 1: ``FREEZE`` before each pass against the model, taps of
       every band read before and after the pass, frozen bands unchanged;
       detection off, then adaptation off, for two hops each
     - DR-01
     -
   * - ``regs``
     - reset values; writes with all 16 strobe patterns; address bits 1:0;
       write and read channels at once and in either order; read-only
       fields; SLVERR and zero data on twelve unmapped addresses; window
       words in all 20 banks; SLVERR for banks 20 to 31; 40 writes with the
       data one to four cycles after the address handshake, each read
       back; window accesses,
       configuration changes and status reads during 24 back-to-back
       passes, with the response timed against the pass end; window data
       unchanged during a pending read; band 5 of every microphone and its
       history loaded with full-scale values; ``HOP_CYCLES_MAX`` clearing,
       also with one strobe; ``TAG_ERROR`` clearing; ``STATUS`` and
       ``WIN_CMD`` written with four strobe patterns each
     - DR-05, DR-10
     -
   * - ``stalls``
     - output held low for 30,000 cycles, in which the input must stall
       for at least 20,000, then a random sink and input with bubbles;
       echo in bursts with the output stalled and released between them
     - DR-04
     - ``hop_cycles``, ``latency_samples``
   * - ``framing``
     - window reads of zero in all banks after reset; first input 3,000
       cycles late, then 80 instants at 48 kHz, impulse timed in samples
       and in time, every frame released within 16 cycles of its input
       instant; skipped tag, early tag 0, tags 5 to 7, repeated tag,
       instant without tag 0; core reset after each of the five tag
       positions
     - DR-13, DR-14, DR-16, DR-17
     - ``latency_samples``
   * - ``resets``
     - random start with stream traffic, then both resets at the minimum
       of 16 cycles; core reset alone in mid-traffic at minimum length;
       a longer core reset with status reads and a refused window command;
       AXI reset alone in mid-traffic; both together; core reset with the
       output queue full; an access in the first cycle after each reset
     - DR-03
     -
   * - ``reset_phases``
     - AXI reset swept across the shadow load (10 offsets); AXI reset
       across an idle window write (24 offsets) and a waiting one (3);
       either reset across a clearing write (16); core reset across an idle
       window access (48 offsets over 12 cycles, both ``clk`` phases of
       the ``axi_clk`` cycle, reads and writes); core reset while a window
       write waits for a pass (10 offsets, from early in the pass to 32
       cycles after its end); core reset across the acceptance of a hop's
       last sample (8)
     - DR-03
     -
   * - ``testmode``
     - ``test_mode`` 1 and ``scan_en`` 0 from power-up; core reset with the
       input ready and the output valid, both 0 in the cycle the pin falls;
       ``STATUS``, the counters and a refused window command during the
       reset; ``CORE_RESET`` through the memory clear and clear after it;
       window reads of zero, then 10 hops back to back against the model;
       AXI reset in mid-pass, handshake outputs 0 in the cycle the pin
       falls, registers at their reset values after it; both resets
       together
     -
     -
   * - ``conflicts``
     - ``STATUS`` clearing write against a new tag error (32 offsets);
       ``HOP_CYCLES_MAX`` clearing write against a pass end (20 offsets);
       ``MU`` write against the shadow load (16 offsets), old and new
       value followed by two models
     -
     -

The sign-off set is all ten runs. The same bench builds at either lane
count, with ``+define+AEC_NUM_LANES=N``. The ``echo`` run compares bit for
bit at both and is the only run that does not hold the hop cycle count to
the deadline, so it also serves a build whose passes are longer.

.. list-table:: Simulated length of each run
   :header-rows: 1

   * - run
     - cycles, four lanes
     - cycles, two lanes
   * - ``workload``
     - 1,235,608
     - 1,265,176
   * - ``echo``
     - 892,824
     - 1,418,584
   * - ``doubletalk``
     - 294,424
     - 452,568
   * - ``regs``
     - 235,864
     - 347,544
   * - ``stalls``
     - 380,312
     - 567,640
   * - ``framing``
     - 417,880
     - 536,344
   * - ``resets``
     - 316,288
     - 487,232
   * - ``reset_phases``
     - 469,272
     - 718,488
   * - ``testmode``
     - 104,278
     - 163,414
   * - ``conflicts``
     - 437,848
     - 690,456
   * - total
     - 4,784,598
     - 6,647,446

The counts are for passes of 5,569 or 5,570 cycles at four lanes and 8,855
or 8,856 at two.

4 Figures
=========

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - meaning
     - how it is measured
   * - ``hop_cycles``
     - worst hop cycle count
     - ``HOP_CYCLES_MAX`` read at the end; it must lie below the longest
       and within 8 cycles of the shortest interval between the last
       samples of back-to-back hops, and at most 9,000
   * - ``latency_samples``
     - output frame of the impulse peak minus its input instant
     - largest magnitude on the impulse's microphone within 24 frames of
       the expected place; must be 72
   * - ``erle_db``
     - cancellation over the last 100 samples of the echo run
     - input energy of the microphones over output energy, 72 samples
       later; at least 11 dB and at least 7 dB above the first 100 samples
   * - ``realtime_from_ns``, ``realtime_to_ns``
     - span of the 48 kHz part of the workload
     - simulation time at its start and end, as a window for activity

With seeds 1 to 4 the model gives 13.0 to 13.7 dB at the end of the echo
run and 3.8 to 4.4 dB at its start, which sets the two limits.

5 Conflicts
===========

The ``conflicts`` run sweeps the second request of a pair across the first,
one ``clk`` cycle per step. The ports do not show which step is the cycle
in which both meet, so each sweep checks the order of outcomes and the
steps where the order of the two requests is certain.

.. list-table:: Conflict sweeps
   :header-rows: 1

   * - requests
     - checked
   * - ``STATUS`` W1C against a new tag error
     - ``TAG_ERROR`` reads 0 for early events and 1 for late ones, changing
       once; an event 8 cycles before the write is issued is cleared, one
       8 cycles after its response is kept
   * - ``HOP_CYCLES_MAX`` clear against a pass end
     - the register holds the pass's count or 0, changing once from the
       count to 0 as the write moves later; 0 for a write issued after the
       pass end, the count for one answered 8 cycles before it
   * - ``MU`` write against the shadow load
     - the pass takes the old or the new value, never a mix; the new value
       for early writes and the old one for late writes, changing once; a
       pass that took the old value takes the new one at the next pass
       start

6 Limits
========

The bench does not cover these points:

* ``STATUS.OVERRUN`` is set and cleared only in a build whose passes exceed
  9,000 cycles.
* In the conflict sweeps a design that let the other request win in the
  cycle where both meet would move the change of outcome by one step and
  still pass.
* The bench expects a W1C bit whose byte is not strobed to stay as it is,
  but lets a ``WIN_CMD`` write without the strobe of byte 0 start a write,
  a read or no access, noting which: it does not hold such a write to the
  interface specification's rule (section 3) that it starts no access.
* In test mode the bench checks ``STATUS.CORE_RESET`` only from 10 cycles
  after the pin falls, since the specification does not say whether the
  flags between the domains bypass their stages.
* The shift mode (``scan_en`` 1) is not simulated; the scan chains are
  stitched in the layout.
* The order of events inside a pass, such as the step factors being ready
  before the first lane results, is seen only through the bit-exact
  outputs.

7 Mutants without a test
========================

The mutant draw of the sign-off flow on the gated RTL of release 1.2 (run
at commit ``52bb21c``, ``--only lock,design,bench,coverage,mutants``)
left the five survivors below, of 30 drawn over all modules and 20 in
control logic. The draw comes from each expression's text, so the gated
RTL moved the numbers against the draw of the frozen RTL (commit
``5136da9``, layouts r11 to r24). That draw's survivor 97, ``oq_wr_mic ==
m`` stuck at 1 in ``u_output``, is no longer drawn: the expression is now
part of the queue gate's enable. Two earlier survivors, ``u_regs.aw_take``
stuck at 1 and ``u_core_flag_sync.rst_in_n`` inverted in test mode, are
caught by the bus master's changed addresses and by the ``testmode`` run.
No test at the ports can catch the others.

.. list-table:: Survivors no test can catch
   :header-rows: 1

   * - survivor
     - mutant
     - reason
   * - 0
     - ``u_input.fill_buffer`` is never reset
     - The choice of hop store buffer is internal, and a pass works from
       either start.
   * - 3, 16
     - ``w_strb[0]`` inverted and ``aw_word == ADDR_STATUS`` stuck at 1 in
       the logic of ``u_regs.clr_overrun``
     - ``STATUS.OVERRUN`` can never be set with two lanes, since a pass
       takes at most 8,856 cycles against the deadline of 9,000.
   * - 2
     - bit 6 of the constant inverted in ``rounded > 17'sd32767``, the
       saturation of ``xr`` in ``u_dtd`` (``ref_im``)
     - The analysis cannot bring ``xr`` to the 16-bit limit from any 24-bit
       input, as it reaches at most about 0.65 of full scale.
   * - 97
     - ``walk_start`` stuck at 1 as the load condition of
       ``u_lane.walk_adapt``
     - The band enables are stable through every walk, so loading them
       every cycle gives the same value.
