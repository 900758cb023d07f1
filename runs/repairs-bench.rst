Three repairs: the directed cases
=================================

Three faults of release 1.2's RTL (revision B) were seen at the top's ports, and each is mended in
the RTL laid out as release 1.3. The testbench gets one directed case for each, in the patch
``tb/testbench.patch`` on the locked bench and model. The sign-off allows twelve bench runs, so each
case runs inside the run that holds its subject: ``+test=idcode`` (the test access port),
``+test=bist`` and ``+test=reset``. The bench can now stop ``tck`` and ``clk``.

Test access port reset in mid-traffic
-------------------------------------

The controller, the instruction register and the run bit were cleared only by the output of the
two-flop synchronizer on ``trst_n``. For the first two rising edges of ``tck`` with ``trst_n`` low
the controller still followed ``tms``, so from Exit1-DR with BIST_CTRL as the instruction and a 1 in
the shift bit it passed Update-DR and set the run bit for one ``tck`` cycle. The engines saw the
run level rise and started on the busy block, the port's reset then stopped the run, and every
partition stayed not ready until ``rst_n``. ``trst_n`` now clears both stages of its synchronizer
and every register of the port at once (``DFFASRHQN``), and the release passes the two stages.

The case shifts a 1 into BIST_CTRL, stops ``tck`` in Exit1-DR, starts traffic on all six ports,
and in mid-traffic drives ``trst_n`` low with ``tms`` high, starts ``tck`` 40 ns later, holds
``trst_n`` low for 3, 4, 5 and 6 ``tck`` cycles in turn, gives three more cycles with ``tms`` high
and goes to Run-Test/Idle. The model checks the traffic, and ``err``, BIST_STATUS and the run bit
must read 0.

BIST status around a reset or a new run
---------------------------------------

The fail bits were cleared at the centre in ``clk`` at once, while the done bits reached ``tck``
two edges later, and BIST_STATUS was fail AND synchronized done. A partition's result now crosses
as two bits, failed and passed, of which one changes at a time, both through the synchronizer.

After a run in which every partition fails (vertex macro fault), the case places one BIST_STATUS
capture at each ``tck`` edge from -2 to +5 around a core reset, with a new failing run for each
capture, and then around the start of a new run without ``rst_n``. No scan reaches the second
window with ``clk`` running, since BIST_STATUS can be captured 11 ``tck`` edges after the run bit
rises at the earliest, so ``clk`` is stopped before the run bit rises and started again as the
event. Every capture must read done and fail equal for all six partitions, and the captures must
see both values.

``geo_ready`` in the first cycle of the internal reset
------------------------------------------------------

The ready register was cleared by the partition's own reset register, so every ``geoN_ready`` was
still high after the fifth rising edge of ``clk`` after ``rst_n`` fell, the first cycle in which the
partition's logic was in reset, and a beat offered then was taken and dropped. The ready register
is now cleared from the partition's reset input, one stage earlier. The block has no other
valid/ready port (the outputs are credit-based).

The case runs random traffic and gives 16 core resets of 8 to 12 cycles at random points and three
receiver delay settings, with every ``geoN_valid`` held high through each reset. Every
``geoN_ready`` must be low from the sample after the fifth edge until ``rst_n`` rises, and the model
must agree after each reset.

Results
-------

The whole bench in the sign-off (``signoff run signoff/merida_pxb.toml --only design,bench``, in
Verilator) on release 1.2's RTL and on the repaired RTL, with the same patched bench.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - repaired RTL
   * - idcode
     - BENCH FAIL, 5,420 errors: ``err raised in a clean run``, then wrong and poisoned fill
       flits; each case ends ``geo_ready 000000, err 1, BIST_STATUS 000, run bit 0`` (1,264 to
       1,431 errors a case). BIST_STATUS reads 0, since the run stopped after one ``tck`` cycle
     - BENCH PASS, 27,865 cycles; each case ``geo_ready 111111, err 0, BIST_STATUS 000, run bit 0,
       0 errors``
   * - bist
     - BENCH FAIL, 4 errors: ``BIST_STATUS captured at tck edge 1 reads done 111111 fail 000000``,
       the same at edge 2, after the reset and after the new run (edge:done/fail ``0:3f/3f
       1:3f/00 2:3f/00 3:00/00``)
     - BENCH PASS, 89,285 cycles (``0:3f/3f 1:3f/3f 2:3f/3f 3:00/00`` in both windows)
   * - reset
     - BENCH FAIL, 14 errors: ``geo_ready 000001 with valid high 5 cycles after rst_n fell`` and
       the like, always at the sample after the fifth edge
     - BENCH PASS, 117,993 cycles
   * - the nine other runs
     - BENCH PASS
     - BENCH PASS

The twelve runs took 13.7 s of simulation on the repaired RTL. The three cases also ran alone as
separate runs in the simulator and in Verilator, with the same outcome on both RTL versions.
Netlist runs, coverage and mutants of the new cases are in the whole sign-offs of release 1.3.
