ECOs on the routed levels
=========================

Run E1 is the partition of run P8 with the threshold-voltage ECO made part of its build, and the trials of the routed ECO on both levels that decided how the cells that a swap cannot give are to be added. The flow is that of commits 6adf183 to 8999bd2; the machine had 15 cores and 47 GB with 40 GB of swap.

Threshold-voltage ECO on the partition
--------------------------------------

``make partition-eco-once`` ran on P8's final database: sign-off's extraction (``signoff run signoff/iecc_ecc.toml --only parasitics``, 15 minutes), the ECO on those parasitics (``scripts/eco_vt.tcl``, two passes, 16 minutes), and the flow's final report and GDS again (20 minutes). It made 63 swaps, the same 63 as the trial on the copy ``eco2`` (run P8, section Threshold-voltage ECO), compared line by line in the two logs. The ECO's own session reads, on sign-off's SS and FF parasitics with the flow's constraints::

    eco_vt: before the swaps
    worst slack max -15.84
    worst slack min -3.40
    tns max -92.90
    eco_vt: max slew violations 64
    eco_vt: after the swaps
    worst slack max 2.28
    worst slack min 3.58
    tns max 0.00
    eco_vt: max slew violations 63

The swaps move nothing and change no wire: a cell's threshold-voltage twins in the kit differ only in their name and in the implant layer of their obstruction, as a comparison of the three libraries' abstracts shows for all 212 cells. The result is the build's final partition database, E1.

Sign-off run of E1
------------------

``signoff run signoff/iecc_ecc.toml --record`` on E1, with the configuration of commit fb59a72, took 1 hour 40 minutes, beside P9's stages and a clean-clone CI run. Its summary line::

    SIGNOFF FAIL iecc_ecc (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack failed only on its row in ``signoff/pending`` (``nothing fails under the pending row iecc_ecc:slack: remove the row``), which the commit that carries this record removes. The worst slack of each mode and corner, from the check's own reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - ``ecc_on``
     - SS
     - +5.1
     - +10.2
   * - ``ecc_on``
     - TT
     - +220.2
     - +4.8
   * - ``ecc_on``
     - FF
     - +329.1
     - +2.3
   * - ``shift``
     - SS, TT, FF
     - +8,755, +8,970, +9,079
     - +10.2, +4.8, +2.3

P8 had -15.8 ps of setup at SS and -3.5 ps of hold at TT. The electrical check keeps P8's misses, less one slew pin at FF::

    fail slew/ecc_on/SS: 46 pins over; worst u_ch1/u_rdtrack/g_entry[16].slot_value[25]$_DFF_P_/SE 0.3589 ns (at most 0.32)
    fail slew/ecc_on/FF: 17 pins over; worst u_ch1/u_pairq/older_q[8][6]$_DFFE_PP_/SE 0.3302 ns (at most 0.32)
    fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 19 more

Routing, DRC, LVS, the RTL comparison, IR (0.99% on VDD_ECC and 1.02% on VSS on the workload's power, worst at ``u_ch0/u_rmw/u_mask/u_macro``; estimate) and the die goal pass, as on P8. The record wrote 22 figures to ``runs/signoff.csv``; the power on the workload is 78.70 mW, as on P8 (estimate).

The top judged with E1
----------------------

T6 was built on P8's views. After E1, ``make views`` wrote E1's abstract and timing views, one corner a session, and ``signoff run signoff/iecc.toml --record`` judged T6 with them. That first run failed LVS before tracing, because the top's GDS still held the partition as merged from P8::

    fail gds/cells: 1 cells differ between the GDS and the database: iecc_ecc is not drawn as in its library

It was stopped at DRC. ``make top-gds`` (new; the flow's GDS merge of the routed top, 55 seconds) merged the top again with E1's GDS, and the whole run was repeated in 41 minutes::

    SIGNOFF OPEN iecc (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

LVS traces the partition to its pins and passes, DRC passes, and IR reads 0.26% on VDD, 0.56% on VDD_ECC and 0.31% on VSS with E1's recorded power (estimate). Slack and slew are T6's: setup +138.5 ps at SS, hold -15.0 ps at SS at ``scan_in[4]``, and 160 slew pins at SS. Levels stays open on E1's failing run.

Routed ECO on the partition
---------------------------

The routed ECO (``make partition-eco``, ``scripts/eco_repair.tcl``, ``ECO_SETUP=0``) is for the cells that a swap cannot give. On E1 it buffered the 24 scan outputs at their ports, put 4 buffers on the 3 scan-enable nets of channel 1 that miss slew, and one hold buffer, 29 new cells in all, and took the wires off the 57 nets that touch them. The router then keeps every other net's wires fixed for its first three iterations and visits the whole die in each.

.. list-table::
   :header-rows: 1

   * - start
     - beside it
     - first iteration
     - result
   * - trial on a copy of ``eco2`` (``eco3``), 10 threads
     - the threshold-voltage ECO on the base, then its report
     - 10% in 8 min 32 s at 26.2 GB; 20% in 14 min 33 s at 42.3 GB, no violation
     - stopped, with the machine's memory full
   * - E1, 12 threads, first start
     - nothing large
     - not reached
     - stopped by an error: the script had been changed while it ran, and the router's session read the new lines after its start (``invalid command name "slew_nets_repair"``)
   * - E1, 12 threads, second start
     - the clean-clone CI run at low priority, and for the first half the top's trial
     - 10% in 9 min 37 s at 26.8 GB; 20% in 16 min 55 s at 35.8 GB, no violation; 30% in 27 min 59 s at 42.4 GB and 40% in 35 min 5 s at 43.1 GB, with 1,804 violations
     - stopped

The violations come with the rerouted scan-enable nets, whose sinks spread over much of a channel and which must find their way between fixed wires. The router repairs around violations only from its fourth iteration on, so the route would take at least four whole-die iterations of about 85 minutes each, more than a working session leaves after the stages before it. The routed ECO therefore stays a stage to run by hand, and ``make signoff`` no longer runs it. The cells it was for come from the build instead: the stitch's buffer at each scan output (since run T6) and the slew repair after global routing (``scripts/post_grt_repair.tcl``, Design review R33).

Routed ECO trial on the top
---------------------------

The same stage ran on a copy of T6 after its threshold-voltage ECO (``ecovt``, 31 swaps; variant ``ecort``), on sign-off's SS and FF parasitics of T6, on 6 threads. It put 5 buffers on 4 nets that miss slew and 2 hold buffers, 7 new cells, and took the wires off 13 nets. The first iteration stood at 471 violations at 40% and 866 at 60%, and at 70% the router stopped on a pin without an access point::

    [ERROR DRT-1231] Pin g_channel\[1\].u_ports/u_req/out_data\[49\]$_DFF_P_/SE does not have access point
    eco_repair: round 1: g_channel\[1\].u_ports/u_req/out_data\[49\]$_DFF_P_/SE has no access point, its net g_channel\[1\].u_ports/net5215 is routed again

That net is again a scan-enable net. In the second round the first iteration stood at 1,143 violations at 10% and 2,304 at 90%, and the trial was stopped to leave the memory to the partition's route. No sign-off run judged it.

Slew repair after global routing
--------------------------------

A probe outside the repository loaded T6's global-route database, set up as the flow's stage does, and ran the new hook (``scripts/post_grt_repair.tcl``)::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 12 buffers in 8 nets.
    post_grt: g_channel[0].u_rsp/_2288_: driver g_channel[0].u_rsp/_4716_ AO32x1_ASAP7_75t_SL to AO32x2_ASAP7_75t_SL
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    post_grt_repair: slew misses on the global routes: 206 before, 41 after repair_design, 0 after 20 stronger drivers and 1 buffers of their own

The 41 that repair_design leaves are the response logic's AO32x1 gates that each drive one load 175 um away: ``_4716_`` sits at x = 187 um and its load at x = 12 um, with 40 fF of wire. Two variants were tried first: a second repair_design with a maximum wire length of 80 um put 83 buffers on 78 nets, and one with 100 um put 71 buffers on 66 nets; after either, the incremental global route stopped with GRT-0116 (congestion). One buffer on each missing net at 40% of the way from its driver, before stronger drivers were tried, put 21 buffers side by side at y = 168 um and stopped the same way. With stronger drivers first, only one buffer is added, but the incremental route still stopped with GRT-0116. It does not iterate overflow away as the stage's own route does (T6's stage needed one extra iteration to reach none), so the hook now lets it end with the warning (``-allow_congestion``) and leaves the local overflow to the detailed router. How much overflow that leaves was not read.
