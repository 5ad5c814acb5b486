Wire RC of the global routes against extraction: rebuild of 51dcd55
======================================================================

The second full sign-off run missed hold at tt by -0.091 ns from
``u_window/delayed_data[7]$_DFF_P_/Q`` to
``u_window/u_window_buffer/write_data_held[7]$_DFF_P_/D``, on a block whose
global routes had been repaired for hold with a 0.1 ns margin. The clock trees
are deep (about 8 ns of insertion delay at ss), so a small error in wire RC on
the unshared branches of launch and capture shows up directly in hold slack.
We measured how far the flow's global-route estimate lies from the sign-off
extraction on the rebuild of 51dcd55, net by net and along the clock paths of
the ten worst hold endpoints.

How it was measured
-------------------

``scripts/rc_correlation.tcl`` does the whole comparison. It loads
``5_1_grt.odb`` with the flow's wire RC (``set_parasitic_models``), runs
``estimate_parasitics -global_routing`` and writes the estimate as SPEF. It then
reads the sign-off SPEF of the slow and typical corners on ``6_final.odb`` and
compares the two net by net. Nets are matched by name and by their pin list.
Antenna diodes are set aside when the pins are compared, because the 5_1_grt
database has none. Each net is grouped as clock or signal (the timer's clock
network) and by the layer that carries most of its wire in the detailed route,
read from the wire of ``6_final.odb``. For every net the script takes the wire
capacitance (coupling counted as grounded), the total resistance, and the wire
Elmore delay from the driver to each load, without pin capacitance. A least
squares fit over all nets then gives the extracted capacitance per micron of
each layer and the resistance per micron and per via, which can be set beside
the flow's own values. The run used 2 threads and took about 3.5 minutes::

    BUILD_DIR=/var/cache/angaran-runD1/correlator \
    RC_SLOW_SPEF=.../parasitics/ss_100C_1v60.spef RC_TYPICAL_SPEF=.../parasitics/tt_025C_1v80.spef \
    RC_WORK=/var/cache/rc_work/base openroad -threads 2 scripts/rc_correlation.tcl

All 51,271 nets matched, with no changed pin list (691 of them carry diodes).
The timer finds the same worst path as sign-off, at -0.091 ns.

Results
-------

Ratios are extracted over estimated, as 10th percentile, median and 90th
percentile of the nets in each group.

.. list-table:: Typical corner
   :header-rows: 1

   * - Nets
     - Layer
     - Count
     - C
     - R
     - Elmore
   * - clock
     - met1
     - 1,098
     - 0.66 / 1.14 / 1.42
     - 0.63 / 0.91 / 1.07
     - 0.80 / 1.68 / 2.66
   * - clock
     - met2
     - 641
     - 0.78 / 1.21 / 1.47
     - 0.68 / 0.92 / 1.13
     - 0.90 / 1.64 / 2.63
   * - clock
     - met3
     - 844
     - 1.09 / 1.40 / 1.61
     - 0.75 / 0.92 / 1.15
     - 1.11 / 1.75 / 2.48
   * - clock
     - met4
     - 339
     - 1.17 / 1.43 / 1.64
     - 0.83 / 1.02 / 1.43
     - 1.45 / 2.16 / 3.20
   * - signal
     - met1
     - 21,186
     - 0.52 / 1.08 / 1.63
     - 0.54 / 0.81 / 1.10
     - 0.78 / 1.92 / 3.37
   * - signal
     - met2
     - 22,470
     - 0.51 / 1.10 / 1.59
     - 0.59 / 0.78 / 1.04
     - 0.74 / 1.79 / 3.07
   * - signal
     - met3
     - 4,182
     - 1.05 / 1.41 / 1.64
     - 0.71 / 0.94 / 1.57
     - 1.35 / 2.37 / 3.58
   * - signal
     - met4
     - 511
     - 1.15 / 1.49 / 1.73
     - 0.79 / 0.98 / 1.32
     - 1.41 / 2.33 / 3.41

.. list-table:: Slow corner
   :header-rows: 1

   * - Nets
     - Layer
     - Count
     - C
     - R
     - Elmore
   * - clock
     - met1
     - 1,098
     - 0.42 / 0.70 / 0.87
     - 0.66 / 0.96 / 1.14
     - 0.49 / 1.06 / 1.67
   * - clock
     - met2
     - 641
     - 0.50 / 0.76 / 0.92
     - 0.72 / 0.98 / 1.20
     - 0.57 / 1.05 / 1.65
   * - clock
     - met3
     - 844
     - 0.67 / 0.87 / 1.00
     - 0.77 / 0.96 / 1.22
     - 0.68 / 1.10 / 1.57
   * - clock
     - met4
     - 339
     - 0.74 / 0.90 / 1.03
     - 0.85 / 1.07 / 1.51
     - 0.90 / 1.36 / 2.03
   * - signal
     - met1
     - 21,186
     - 0.32 / 0.66 / 0.99
     - 0.55 / 0.84 / 1.16
     - 0.46 / 1.18 / 2.11
   * - signal
     - met2
     - 22,470
     - 0.31 / 0.68 / 0.99
     - 0.58 / 0.81 / 1.11
     - 0.45 / 1.11 / 1.95
   * - signal
     - met3
     - 4,182
     - 0.65 / 0.87 / 1.01
     - 0.73 / 1.00 / 1.66
     - 0.83 / 1.49 / 2.22
   * - signal
     - met4
     - 511
     - 0.73 / 0.93 / 1.08
     - 0.80 / 1.02 / 1.41
     - 0.88 / 1.50 / 2.21

The per-unit fit separates the layer values from the difference in wire length
between the global and the detailed routes. The two corners agree on
resistance::

    Extracted RC per unit against the flow's typical corner (fit over 51271 nets)
    layer      C pF/um         flow  ratio     R ohm/um         flow  ratio
    met1     0.0001753    0.0001229   1.43        1.242       0.6188   2.01
    met2     0.0001412    0.0001014   1.39        1.238       0.6188   2.00
    met3     0.0002049    0.0001391   1.47       0.1709      0.08545   2.00
    met4     0.0001639    0.0001105   1.48        0.171      0.08545   2.00
    via3             -            -      -        3.368       0.3766   8.94

At the slow corner the capacitance ratios are 0.85, 0.85, 0.90 and 0.93 for
met1 to met4, and resistance is again 2.00 to 2.01 on every layer. mcon, via
and via2 come out within 6% of the flow's values. li1 carries no routed length,
only the pin vias.

On the ten worst hold endpoints at typical, the estimate was optimistic by
0.183 to 0.308 ns, 0.230 ns on average. Of that, 0.215 ns is skew, since the
capture clock gains more delay in extraction than the launch clock. On the
worst path the launch clock arrives 0.284 ns later in extraction and the
capture clock 0.454 ns later, with most of the difference on the long wires of
the capture branch::

    capture  clkbuf_1_0_1_clk_core_regs/X              2.236/   2.385   +0.082
    capture  clkbuf_leaf_106_clk_core_regs/X           4.768/   5.222   +0.101

At the slow corner the same endpoints are off by only 0.052 ns on average,
because the flow's slow capacitance is pessimistic and covers much of the
missing resistance.

Cause
-----

The flow and the extraction read their resistance from different tables of the
same rules files. ``set_rules_rc`` takes the resistance column of the
capacitance tables (for met1 in the max rules, ``Metal 2 OVER 1 UNDER 3``,
0.000832 kohm/um). The extraction uses the ``RESOVER`` tables, which give
exactly twice that (0.00166 kohm/um). The factor is the same on li1 to met5 in
the min, nom and max rules. The via3 resistance the flow takes from the platform is
0.377 ohm, while the extraction sees 3.35 ohm, so long clock wires that hop
between met3 and met4 lose most of their via resistance in the estimate.
Capacitance is a separate problem at typical. There the flow counts one
neighbour and reads 28 to 32% below the extraction, while at slow it counts two
and reads 7 to 15% above it.

Proposed change and trial
-------------------------

We propose three changes to the flow's wire RC:

- metal resistance from the ``RESOVER`` tables, which is a factor of 2.0 on met1
  to met5 at every corner,
- cut resistances of 9.3, 4.5, 3.41, 3.41 and 0.38 ohm for mcon, via, via2,
  via3 and via4,
- typical capacitance scaled by 1.43, 1.39, 1.47 and 1.48 on met1 to met4, with
  the slow capacitance left as it is.

We tried these values on the same global routes by passing them to the script
as ``RC_ESTIMATE_SETTINGS``, without rerouting or repairing. Trial 1 also scaled
the slow capacitance down by the fitted factors. Trial 2 is the proposal.

.. list-table:: Ten worst hold endpoints, estimated against extracted slack
   :header-rows: 1

   * - Wire RC of the estimate
     - Worst path at tt (extracted -0.091 ns)
     - Mean error at tt
     - Of which skew
     - Largest error at tt
     - Mean error at ss
   * - flow as built
     - +0.217 ns
     - -0.230 ns
     - -0.215 ns
     - -0.308 ns
     - -0.052 ns
   * - trial 1, slow capacitance scaled too
     - +0.008 ns
     - -0.073 ns
     - -0.014 ns
     - -0.218 ns
     - -0.118 ns
   * - trial 2, proposal
     - +0.008 ns
     - -0.073 ns
     - -0.014 ns
     - -0.218 ns
     - -0.049 ns

With the proposed values the skew error at tt nearly disappears. Nine of the ten
endpoints then fall within 0.1 ns of their extracted slack, so the present hold
margin of 0.1 ns on the global routes would cover them. The exception is
``u_delay_line3/u_sram/read_address_pin[2]$_DFF_P_/SCD`` at -0.218 ns, whose
estimated skew is still 0.11 ns below the extracted one. Scaling the slow
capacitance down made the slow corner worse (0.118 ns), because the global
routes are longer than the detailed ones and the estimate then overstates the
data paths. With the flow as built, a margin alone would have to be 0.31 ns at
tt to catch the worst path, and it would be spent on every corner and endpoint.

What the flow took
------------------

Commit c7147e3 takes the metal resistance from the ``RESOVER`` tables and the
five cut resistances above. For typical capacitance it counts two neighbours,
as the slow corner does, instead of scaling by the fitted factors. The
extraction then reads about 0.85 to 0.9 of the estimate at tt as at ss, on
the pessimistic side for setup, and one rule serves every corner. The fast corner takes two
neighbours too.

Not checked
-----------

The proposal was not built as written. No rebuild or sign-off run has yet shown that the
repaired global routes pass hold at tt with it. The fast corner was not
compared, and the ff SPEF was not read. There the factor of 2.0 rests on the
min rules tables alone. The extraction merges wire pieces
below 50 ohm into single nodes, so short nets show little or no resistance. This
pulls the low percentiles of the R and Elmore ratios down, but the per-unit fit
is hardly affected. The script was seen to fail on a missing input, for example
with ``RC_SLOW_SPEF`` naming a file that does not exist::

    FLOW FAILED: no file /var/cache/angaran-runD1/signoff/full/parasitics/ss_100C_1v60_missing.spef
