==========================================
r21: power baseline of release 2.0
==========================================

Where release 2.0's power goes, measured before any design change. The
sign-off figures come from run r19's sign-off of its final database, which is
byte-identical to r20's (``6_final.odb``). Sign-off reports 72.40 mW on the
workload at the typical corner: internal 58.01, switching 14.38, leakage
0.013, in its groups clock 23.73, sequential 19.30, combinational 8.32 and
macro 21.06 mW. Its ``power`` check wrote nothing but the instance table and
these lines::

    PINS 154323
    SCRIPT FINISHED

What was run
============

- ``scripts/power_groups.tcl`` in OpenROAD on r19's ``6_final.odb`` with the
  kit's typical standard-cell Liberty, sign-off's copy of the SRAM's typical
  Liberty (``power/macro0.lib``), sign-off's typical SPEF, its port loads
  (``power/ports.sdc``) and its workload activity (``activity/activity.tcl``).
- ``tests/power/run_bank_duty.sh``: the sign-off testbench built with
  Verilator as ``tests/common/bench_build.sh`` builds it, on release 2.0's
  RTL taken from its commit (eaf1c7c), plus
  ``tests/power/bank_duty_bind.sv``, which binds a counter into every RTL
  module, run with ``+test=workload`` as sign-off runs it (34.49 us, 6,071
  ``clk_f``, 3,023 ``clk_h``, 1,512 ``clk_q`` and 1,725 ``pclk`` cycles). The
  run printed ``BENCH PASS``.
- ``tests/power/run_idle_power.sh``: the final netlist written from the same
  database, ``tests/power/judith_bsf_idle_tb.sv`` in Icarus with the kit's
  cell models (flop outputs 0.1 ns late, as in ``scripts/scan_shift_sim.sh``),
  a 2 us VCD of every cell pin after setup, and ``scripts/power_groups.tcl``
  reading it with ``read_vcd``. All 155,521 pins were annotated in both runs.

The session reproduces sign-off's figure exactly. OpenSTA's own summary from
it::

    Group                  Internal  Switching    Leakage      Total
    Sequential           1.8193e-02 1.0998e-03 3.2837e-06 1.9296e-02  26.7%
    Combinational        1.8806e-02 1.3233e-02 7.0974e-06 3.2047e-02  44.3%
    Macro                2.1007e-02 5.1558e-05 2.5512e-06 2.1061e-02  29.1%
    Total                5.8005e-02 1.4384e-02 1.2932e-05 7.2403e-02 100.0%

With the kit's own SRAM Liberty in place of sign-off's copy, which turns the
read data arcs from ``rising_edge`` into ``combinational``, the SRAM outputs
get no switching power and the total reads 72.14 mW.

Power by group on the workload
==============================

The clock tree group is every cell reached from the ``clk_f``, ``pclk`` and
``scan_clk`` ports through cell inputs, up to the clock pins of the flops,
latches and SRAMs. ``scan_clk`` feeds all four clock muxes, so the divided
trees are reached without walking the dividers' next-state logic. These are
sign-off's 2,192 clock cells plus four antenna diodes and two ``scan_clk``
input buffers, which carry leakage alone, and the group's 23.731 mW equals
sign-off's clock figure.

The flops' clock-pin share is their internal power computed again with every
pin but ``CLK`` (``GATE_N`` on the three lockup latches) at zero activity and
its annotated duty. What remains is the internal power charged to the clock
pin. Hold buffers are the 644 instances named ``hold<N>``, all
``sg13g2_dlygate4sd3_1``. Everything else that is not a flop or an SRAM is
combinational logic, including repair, port and tie cells.

.. list-table:: Workload, typical corner (mW)
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock tree, muxes, pads
     - 2,198
     - 16.021
     - 7.708
     - 0.0019
     - 23.731
     - 32.8%
   * - Flop clock pins
     - 4,724
     - 13.739
     - 0
     - 0
     - 13.739
     - 19.0%
   * - Registers, the rest
     - 4,724
     - 4.454
     - 1.100
     - 0.0033
     - 5.557
     - 7.7%
   * - Combinational logic
     - 141,605
     - 2.533
     - 5.476
     - 0.0049
     - 8.014
     - 11.1%
   * - Hold buffers
     - 644
     - 0.252
     - 0.049
     - 0.0003
     - 0.302
     - 0.4%
   * - SRAMs
     - 8
     - 21.007
     - 0.052
     - 0.0026
     - 21.061
     - 29.1%
   * - Total
     -
     - 58.006
     - 14.384
     - 0.0129
     - 72.403
     -

The clock network with the flops' clock pins is 37.47 mW, 51.8% of the
block. Sign-off's groups follow: clock 23.73 is the first row, sequential
19.30 is the next two, combinational 8.32 is logic and hold buffers, and
macro is the SRAMs. The registers' remaining switching (1.10 mW) is their
``Q`` nets.

The clock tree's 23.73 mW is mostly its 1,252 ``sg13g2_buf_16`` (21.84 mW).
By net name about 14.4 mW is in the ``clk_h`` tree, 2.9 in ``clk_f``, 2.1 in
``pclk`` and 1.7 in ``clk_q``, with 2.5 mW in dummy loads and pad cells whose
names give no clock.

Note that the kit's ``CLK`` pin has tables for states of ``D``, ``Q``,
``SCD``, ``SCE`` and ``RESET_B`` and one without a condition, all of nearly
the same energy. OpenSTA weights each state table by its probability and
adds the unconditioned table at full weight, so a flop whose ``D`` equals its
``Q`` is charged the clock energy twice. With ``D`` held at 1 and ``Q`` at 0,
so that no state table applies, the flops' clock pins come to 8.12 mW. About
5.6 mW of the 13.74 is therefore this double count, and it is inside
sign-off's 72.40 mW too.

The 644 hold buffers are the ones the earlier records count. 536 come from
the tree stage's four hold sessions (``4_2_hold_*.log`` report 67, 8, 76 and
386 inserted, one fewer remains in the routed database) and draw 0.256 mW.
108 come from the ECO's hold sessions (3 in the functional and 105 in the
shift round, counted between the ECO's intermediate databases) and draw
0.046 mW. The ECO log's own lines report 14 and 1 for the shift round, fewer
than the databases show.

Power by unit on the workload
=============================

A cell belongs to the unit its name begins with. The clock tree and the
repair and port buffers of the top level are under ``top``.

.. list-table:: Workload, typical corner (mW)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Unit
     - Clock tree
     - Clock pins
     - Registers
     - Logic
     - Hold
     - SRAMs
     - Total
   * - top
     - 22.714
     - 0.011
     - 0.003
     - 0.275
     - 0.052
     - 0
     - 23.054
   * - ``u_clock``
     - 0.304
     - 0.092
     - 0.068
     - 0.027
     - 0
     - 0
     - 0.491
   * - ``u_regs``
     - 0
     - 1.836
     - 0.001
     - 0.004
     - 0.001
     - 0
     - 1.841
   * - ``u_config``
     - 0.225
     - 2.160
     - 0.021
     - 0.005
     - 0
     - 0
     - 2.412
   * - ``u_estimator``
     - 0
     - 0.449
     - 0.113
     - 0.993
     - 0
     - 0
     - 1.555
   * - ``u_bitmap``
     - 0.038
     - 1.017
     - 0.439
     - 0.241
     - 0
     - 0
     - 1.734
   * - ``u_buffer``
     - 0.077
     - 1.085
     - 0.145
     - 0.184
     - 0
     - 0
     - 1.491
   * - ``u_group0``
     - 0.062
     - 0.521
     - 0.347
     - 0.800
     - 0
     - 5.255
     - 6.985
   * - ``u_group1``
     - 0.062
     - 0.521
     - 0.358
     - 0.759
     - 0.001
     - 5.264
     - 6.964
   * - ``u_group2``
     - 0.079
     - 0.521
     - 0.360
     - 0.766
     - 0
     - 5.271
     - 6.997
   * - ``u_group3``
     - 0.073
     - 0.521
     - 0.390
     - 0.915
     - 0
     - 5.270
     - 7.169
   * - ``u_skew``
     - 0.004
     - 2.583
     - 1.968
     - 0.885
     - 0.001
     - 0
     - 5.441
   * - ``u_packer``
     - 0.095
     - 2.422
     - 1.345
     - 2.160
     - 0.247
     - 0
     - 6.269

Register banks and their enables
================================

A bank is the registers of one ``always_ff`` that share a clock and a load
condition. Duty is the share of the bank's clock edges over the whole
workload at which its enable is high and its reset released. A bank loaded on
every edge is given as 100%. The last column is the share of edges at which
the bank's value changed, which bounds what any enable could save. The four
groups measured alike and are given once. Flop counts per unit agree with the
final netlist's flops (4,721 in all), counting the kit-cell flops outside any
``always_ff``: the 80 synchronizer flops of ``u_regs``, 2 of ``u_config``, and
the 3 root dividers and 10 reset synchronizer flops of ``u_clock``. The state
registers of the estimator and the sequencer are one-hot in the netlist, and
the packer's Gray registers lose their top bit to the binary total's.

Banks of 8 or more flops. A star marks a gating candidate, whose enable is
low in at least half of its cycles.

.. list-table:: Sign-off workload
   :header-rows: 1
   :widths: 26 7 7 32 8 8 12

   * - Bank
     - Flops
     - Clock
     - Enable
     - Duty
     - Changed
     - Synchronous clear
   * - ``u_packer`` ``captured_payload`` \*
     - 128
     - ``clk_f``
     - ``capture_phase``
     - 49.8%
     - 38.1%
     - none
   * - ``u_packer`` ``crc``, ``crc_term_valid``, ``crc_term_restart``
     - 34
     - ``clk_f``
     - every cycle
     - 100%
     - 76.2%
     - ``crc`` restarts from the start term on a header word
   * - ``u_packer`` ``crc_term``
     - 32
     - ``clk_f``
     - every cycle
     - 100%
     - 83.9%
     - none
   * - ``u_packer`` ``lnk_data``, ``lnk_valid``, ``lnk_sof``
     - 66
     - ``clk_f``
     - every cycle
     - 100%
     - 76.2%
     - ``lnk_data`` 0 with no valid word
   * - ``u_config`` ``config_h``, ``staged_q`` \*
     - 331
     - ``clk_h``
     - ``apply_h``
     - 23.7%
     - 0.13%
     - none
   * - ``u_bitmap`` ``row_valid``, ``second_valid``, ``stripe_limit``, ``rows_accepted``, ``bm_ready``
     - 51
     - ``clk_h``
     - every cycle
     - 100%
     - 86.8%
     - cleared while no stripe is open
   * - ``u_bitmap`` ``row_data``
     - 128
     - ``clk_h``
     - ``second_valid ? write_go : accept & (~row_valid | write_go)``
     - 86.4%
     - 86.4%
     - none
   * - ``u_bitmap`` ``second_data`` \*
     - 128
     - ``clk_h``
     - ``accept & row_valid & ~write_go & ~second_valid``
     - 0.03%
     - 0.03%
     - none
   * - ``u_buffer`` ``error_row``, ``error_fraction``, ``error_saturated``, ``error_stamp``
     - 48
     - ``clk_h``
     - every cycle
     - 100%
     - 43.4%
     - none
   * - ``u_buffer`` sequencer (``state`` to ``config_apply_h``)
     - 20
     - ``clk_h``
     - every cycle
     - 100%
     - 76.7%
     - none
   * - ``u_buffer`` ``row_index``, ``row_lead``, ``rows_written``, ``row_written``
     - 74
     - ``clk_h``
     - every cycle
     - 100%
     - 86.8%
     - ``row_index`` while not streaming, the others while idle
   * - ``u_buffer`` ``writer_limit``, ``read_row``, ``even_address``, ``read_window``
     - 134
     - ``clk_h``
     - every cycle
     - 100%
     - 80.6%
     - none
   * - ``u_buffer`` ``header_first``, ``header_last``, ``header_flags``, ``header_stamp`` \*
     - 38
     - ``clk_h``
     - ``slot_overhead``
     - 0.33%
     - 0.33%
     - none
   * - ``u_buffer`` ``tag_valid``, ``tag_overhead``, ``tag_underrun``
     - 12
     - ``clk_h``
     - every cycle
     - 100%
     - 1.7%
     - none
   * - ``u_group0`` to ``u_group3``, each: ``launch_even_address``, ``launch_odd_address``, ``launch_write_address``, ``launch_write_data``
     - 59
     - ``clk_h`` falling
     - every cycle
     - 100%
     - 86.9%
     - none
   * - each group: ``memory_select``, ``capture_select``
     - 8
     - ``clk_h``
     - every cycle
     - 100%
     - 76.6%
     - none
   * - each group: ``memory_fraction``, ``capture_fraction``
     - 12
     - ``clk_h``
     - every cycle
     - 100%
     - 33.2%
     - none
   * - each group: ``even_word``, ``odd_word``
     - 64
     - ``clk_h``
     - every cycle
     - 100%
     - 75.8%
     - none
   * - each group: ``lane_dose``
     - 32
     - ``clk_h``
     - every cycle
     - 100%
     - 76.5%
     - none
   * - ``u_skew`` ``stage``
     - 768
     - ``clk_h``
     - ``shift``
     - 76.2%
     - 76.2%
     - none
   * - ``u_skew`` ``g_column[*].tap``, 32 banks of 3 on one enable \*
     - 96
     - ``clk_h``
     - ``load``
     - 0.33%
     - 0%
     - none
   * - ``u_packer`` ``frame_number`` \*
     - 16
     - ``clk_h``
     - ``slot.valid && slot.overhead``
     - 0.33%
     - 0.33%
     - restarts at 1 on a stripe's first frame
   * - ``u_packer`` ``frame_underruns`` \*
     - 8
     - ``clk_h``
     - ``slot.valid && (slot.overhead || slot.underrun && frame_underruns != 8'hFF)``
     - 0.33%
     - 0%
     - cleared in each overhead slot
   * - ``u_packer`` ``staged_payload``
     - 128
     - ``clk_h``
     - every cycle
     - 100%
     - 76.6%
     - none
   * - ``u_packer`` ``stripe_seen``, ``underrun_count``, ``underrun_total``, ``frame_total`` and the two Gray copies
     - 79
     - ``clk_h``
     - every cycle
     - 100%
     - 0.36%
     - ``underrun_count`` at a stripe start
   * - ``u_packer`` ``stripe_epoch``, ``underrun_base``, ``frame_base`` \*
     - 33
     - ``clk_h``
     - ``stripe_begin``
     - 0.03%
     - 0.03%
     - none
   * - ``u_config`` ``pending_h``, ``pending_q`` \*
     - 331
     - ``clk_q``
     - ``load`` (``request_synced && !acknowledge``)
     - 0.20%
     - 0.26%
     - none
   * - ``u_config`` ``config_q`` \*
     - 154
     - ``clk_q``
     - ``apply_q``
     - 23.9%
     - 0.07%
     - none
   * - ``u_estimator`` ``sample_valid``, ``sample_position``
     - 33
     - ``clk_q``
     - every cycle
     - 100%
     - 87.7%
     - none
   * - ``u_estimator`` ``position``
     - 48
     - ``clk_q``
     - ``!stripe_open || (state == ACQUIRE && sample_valid) || state == TRACK || state == STREAM``
     - 99.2%
     - 86.8%
     - cleared while no stripe is open
   * - ``u_estimator`` ``velocity``
     - 28
     - ``clk_q``
     - ``!stripe_open || (state != IDLE && sample_valid)``
     - 98.4%
     - 85.8%
     - cleared while no stripe is open
   * - ``u_estimator`` ``nominal``
     - 48
     - ``clk_q``
     - every cycle
     - 100%
     - 76.8%
     - loads the stripe start while not streaming
   * - ``u_estimator`` ``anchor`` \*
     - 39
     - ``clk_q``
     - ``!(stripe_open && streaming_next) || period_count == PERIOD_LAST``
     - 23.5%
     - 0.40%
     - loads the stripe start while not streaming
   * - ``u_estimator`` ``period_count``
     - 9
     - ``clk_q``
     - every cycle
     - 100%
     - 76.7%
     - cleared while not streaming and after 256
   * - ``u_estimator`` ``stage_error``, ``track_sign``, ``track_rail``, ``track_value``, ``dfl_valid``
     - 63
     - ``clk_q``
     - every cycle
     - 100%
     - 86.8%
     - cleared while no stripe is open or idle
   * - ``u_regs`` ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - 34
     - ``pclk``
     - every cycle
     - 100%
     - 3.1%
     - ``apb_prdata`` 0 outside a read
   * - ``u_regs`` ``epoch_seen``, ``underrun_total_held``, ``frame_total_held``
     - 33
     - ``pclk``
     - every cycle
     - 100%
     - 0.58%
     - none
   * - ``u_regs`` ``underrun_base_held``, ``frame_base_held`` \*
     - 32
     - ``pclk``
     - ``epoch_synced != epoch_seen``
     - 0.06%
     - 0%
     - none
   * - ``u_regs`` configuration registers, 14 banks of 16 to 32 \*
     - 330
     - ``pclk``
     - ``write_strobe && word_address == ADDRESS_x``
     - 0.06% each
     - 0.06%
     - none
   * - ``u_regs`` ``snapshot_h``, ``snapshot_q`` \*
     - 331
     - ``pclk``
     - ``commit_start``
     - 0.12%
     - 0.12%
     - none (no reset)

The fourteen configuration banks are ``stripe_start``, ``step``, ``row_pitch``
(32 each), ``rows_per_count`` (26), ``gain_p``, ``gain_i`` (16 each), the two
margins (20), ``stripe_rows`` (24), the two offset words (18 each) and the four
delay words (24 each). The banks under 8 flops (``u_clock``'s replica and
phase registers, ``u_regs`` ``enable``, ``irq_enable``, ``status_previous``,
``irq_status`` with ``irq`` and the request pair, ``u_config``'s handshake,
``u_estimator`` ``state`` and ``frame_seen``, ``u_buffer``'s sticky status,
the groups' launch enables, ``u_skew`` ``filled`` and the packer's staged and
captured tags) are in ``build/power/bank_duty/bank_duty.txt``.

The gating candidates hold 1,995 flops: 650 on ``clk_h``, 524 on ``clk_q``,
128 on ``clk_f`` and 693 on ``pclk``. The configuration copies
(``config_h``, ``staged_q``, ``config_q``, ``anchor``) load in about 24% of
their cycles only because their enables are held high while the sequencer is
idle or in prefill, which took the first quarter of the workload. While
streaming they load once a frame. ``u_skew`` ``stage`` loads in 76% of the
cycles, which is the share of the run spent streaming.

Idle power
==========

Two 2 us windows of the final netlist at the typical corner, with ``clk_f``
at 5.682 ns, ``pclk`` at 20 ns and ``scan_mode``, ``scan_en`` and
``scan_clk`` at 0.

- Enabled: both resets released, ``phase_sync`` high, the workload's
  configuration written over APB from ``tests/cases/workload/config.hex``,
  ending with ``CTRL.ENABLE`` and ``COMMIT``, then 1 us to settle. The
  sequencer is in prefill with ``bm_ready`` high and no row offered, and the
  estimator waits for a stage sample that never comes.
- Reset: ``rst_n`` and ``presetn`` held low with both port clocks running.
  The dividers are held in reset too, so ``clk_h`` and ``clk_q`` do not run.

.. list-table:: Idle, typical corner (mW)
   :header-rows: 1
   :widths: 34 16 16 16

   * - Group
     - Workload
     - Enabled, idle
     - Reset
   * - Clock tree, muxes, pads
     - 23.731
     - 23.880
     - 6.061
   * - Flop clock pins
     - 13.739
     - 16.221
     - 3.972
   * - Registers, the rest
     - 5.557
     - 0.173
     - 0.088
   * - Combinational logic
     - 8.014
     - 0.600
     - 0.128
   * - Hold buffers
     - 0.302
     - 0.081
     - 0.003
   * - SRAMs
     - 21.061
     - 0.079
     - 0.079
   * - Total
     - 72.403
     - 41.034
     - 10.330
   * - Flop clock pins, clock energy counted once
     - 8.121
     - 8.176
     - 2.027

Enabled and idle, the block draws 41.0 mW, 57% of the workload's power, and
97.7% of it is the clock network. Its flops' clock pins read higher than on
the workload because every idle flop has ``D`` equal to ``Q``, where the
double count above is whole. In reset the block draws 10.3 mW, nearly all of
it the ``clk_f`` and ``pclk`` trees and their flops (``u_packer`` 2.10 mW,
``u_regs`` 1.88 mW).

.. list-table:: Idle by unit (mW)
   :header-rows: 1
   :widths: 20 20 20

   * - Unit
     - Enabled
     - Reset
   * - top
     - 22.904
     - 5.697
   * - ``u_clock``
     - 0.485
     - 0.394
   * - ``u_regs``
     - 1.909
     - 1.877
   * - ``u_config``
     - 2.460
     - 0.036
   * - ``u_estimator``
     - 0.570
     - 0.048
   * - ``u_bitmap``
     - 1.217
     - 0.009
   * - ``u_buffer``
     - 1.364
     - 0.028
   * - ``u_group0`` to ``u_group3``, each
     - 0.774 to 0.792
     - 0.029 to 0.030
   * - ``u_skew``
     - 3.337
     - 0.019
   * - ``u_packer``
     - 3.660
     - 2.103

What failed or went unchecked
=============================

Nothing failed. The figures are estimates at the typical corner from
OpenSTA's Liberty model, and the SRAM figures rest on the kit's typical SRAM
Liberty. The workload's activity comes from sign-off's run without cell
delays, so it has no glitches, and the idle runs used zero-delay cell models
with 0.1 ns on flop outputs. The idle windows are 2 us long. The clock-pin
share depends on how OpenSTA weights the kit's state-dependent ``CLK``
tables, as described above, and was not checked against another tool.

The runs used r19's preserved database and sign-off folder. With no
arguments the scripts take the project's own ``build/flow`` database and
``build/signoff/judith_bsf`` folder::

    tests/power/run_bank_duty.sh
    openroad -no_splash -no_init -threads 4 -exit scripts/power_groups.tcl
    tests/power/run_idle_power.sh
