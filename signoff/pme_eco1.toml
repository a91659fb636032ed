include = "signoff/pme.limits.toml"
# Match limit ECO (release 1.1) on the routed 1.0 database, with the same limits
design = "build/eco1/design.json"

[vars]
variant = "eco1"

# The patched RTL's synthesis is the synthesis result; the layout is the ECO's
[files]
synth = "build/eco1/synth/pme.v"
def = "build/layout/results/asap7/pme/$variant/6_final.def"
gds = "build/layout/results/asap7/pme/$variant/6_final.gds"

# What integration depends on stays as routed in 1.0: ports, pin shapes and
# order, the outline, every 1.0 cell where it was placed, and the clock tree.
# The fill is taken out so that new cells find free sites and is placed again,
# the sweep removes the logic that the new cones replace, and the new flops and
# clock gates are new sinks of the tree.
[frozen]
start = "build/layout/results/asap7/pme/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # written by eco/frozen.py from the ECO's reports; do not edit by hand
  # 124 new flops and clock gates, added sinks of the clock tree
  "u_axil_slave.dropped_q[0]$_SDFF_PP0_",
  "u_axil_slave.dropped_q[1]$_SDFF_PP0_",
  "u_axil_slave.match_limit_q[0]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[10]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[11]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[12]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[13]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[14]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[15]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[1]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[2]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[3]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[4]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[5]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[6]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[7]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[8]$_SDFFE_PP0P_",
  "u_axil_slave.match_limit_q[9]$_SDFFE_PP0P_",
  "u_axil_slave.matches_dropped_q[0]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[10]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[11]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[12]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[13]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[14]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[15]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[16]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[17]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[18]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[19]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[1]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[20]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[21]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[22]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[23]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[24]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[25]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[26]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[27]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[28]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[29]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[2]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[30]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[31]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[3]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[4]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[5]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[6]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[7]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[8]$_SDFF_PP0_",
  "u_axil_slave.matches_dropped_q[9]$_SDFF_PP0_",
  "u_axil_slave.u_dropped_gate.u_icg",
  "u_copy_engine.body_match_limit[0]$_DFF_P_",
  "u_copy_engine.body_match_limit[10]$_DFF_P_",
  "u_copy_engine.body_match_limit[11]$_DFF_P_",
  "u_copy_engine.body_match_limit[12]$_DFF_P_",
  "u_copy_engine.body_match_limit[13]$_DFF_P_",
  "u_copy_engine.body_match_limit[14]$_DFF_P_",
  "u_copy_engine.body_match_limit[15]$_DFF_P_",
  "u_copy_engine.body_match_limit[1]$_DFF_P_",
  "u_copy_engine.body_match_limit[2]$_DFF_P_",
  "u_copy_engine.body_match_limit[3]$_DFF_P_",
  "u_copy_engine.body_match_limit[4]$_DFF_P_",
  "u_copy_engine.body_match_limit[5]$_DFF_P_",
  "u_copy_engine.body_match_limit[6]$_DFF_P_",
  "u_copy_engine.body_match_limit[7]$_DFF_P_",
  "u_copy_engine.body_match_limit[8]$_DFF_P_",
  "u_copy_engine.body_match_limit[9]$_DFF_P_",
  "u_input_aligner.body_begin_match_limit[0]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[10]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[11]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[12]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[13]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[14]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[15]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[1]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[2]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[3]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[4]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[5]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[6]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[7]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[8]$_SDFFE_PP0P_",
  "u_input_aligner.body_begin_match_limit[9]$_SDFFE_PP0P_",
  "u_match_reporter.body_first_q$_SDFFE_PP1P_",
  "u_match_reporter.count_dropped_q[0]$_SDFF_PP0_",
  "u_match_reporter.count_dropped_q[1]$_SDFF_PP0_",
  "u_match_reporter.dropped_q$_SDFFE_PP0P_",
  "u_match_reporter.event_limit_q[0]$_DFF_P_",
  "u_match_reporter.event_limit_q[10]$_DFF_P_",
  "u_match_reporter.event_limit_q[11]$_DFF_P_",
  "u_match_reporter.event_limit_q[12]$_DFF_P_",
  "u_match_reporter.event_limit_q[13]$_DFF_P_",
  "u_match_reporter.event_limit_q[14]$_DFF_P_",
  "u_match_reporter.event_limit_q[15]$_DFF_P_",
  "u_match_reporter.event_limit_q[1]$_DFF_P_",
  "u_match_reporter.event_limit_q[2]$_DFF_P_",
  "u_match_reporter.event_limit_q[3]$_DFF_P_",
  "u_match_reporter.event_limit_q[4]$_DFF_P_",
  "u_match_reporter.event_limit_q[5]$_DFF_P_",
  "u_match_reporter.event_limit_q[6]$_DFF_P_",
  "u_match_reporter.event_limit_q[7]$_DFF_P_",
  "u_match_reporter.event_limit_q[8]$_DFF_P_",
  "u_match_reporter.event_limit_q[9]$_DFF_P_",
  "u_match_reporter.remaining_q[0]$_DFF_P_",
  "u_match_reporter.remaining_q[10]$_DFF_P_",
  "u_match_reporter.remaining_q[11]$_DFF_P_",
  "u_match_reporter.remaining_q[12]$_DFF_P_",
  "u_match_reporter.remaining_q[13]$_DFF_P_",
  "u_match_reporter.remaining_q[14]$_DFF_P_",
  "u_match_reporter.remaining_q[15]$_DFF_P_",
  "u_match_reporter.remaining_q[1]$_DFF_P_",
  "u_match_reporter.remaining_q[2]$_DFF_P_",
  "u_match_reporter.remaining_q[3]$_DFF_P_",
  "u_match_reporter.remaining_q[4]$_DFF_P_",
  "u_match_reporter.remaining_q[5]$_DFF_P_",
  "u_match_reporter.remaining_q[6]$_DFF_P_",
  "u_match_reporter.remaining_q[7]$_DFF_P_",
  "u_match_reporter.remaining_q[8]$_DFF_P_",
  "u_match_reporter.remaining_q[9]$_DFF_P_",
  "u_match_reporter.taken_q[0]$_SDFF_PP0_",
  "u_match_reporter.taken_q[1]$_SDFF_PP0_",
  "u_match_reporter.u_event_limit_gate.u_icg",
  "u_match_reporter.u_remaining_gate.u_icg",
  "u_match_reporter.unlimited_q$_SDFFE_PP1P_",
  # leaf buffers that the ECO adds to the clock tree for groups of new flops
  "eco1_clock_leaf_*",
  # 346 cells removed by the sweep, which drove only the replaced cones
  "rebuffer1463",
  "rebuffer1848",
  "rebuffer2557",
  "rebuffer2564",
  "rebuffer2576",
  "rebuffer2579",
  "rebuffer3",
  "rebuffer3223",
  "rebuffer3372",
  "rebuffer4394",
  "rebuffer4872",
  "rebuffer4891",
  "rebuffer5829",
  "rebuffer5830",
  "rebuffer7454",
  "rebuffer822",
  "rebuffer823",
  "rebuffer824",
  "rebuffer8823",
  "remap7566",
  "remap7567",
  "remap7874",
  "remap7875",
  "remap7878",
  "remap7879",
  "remap7889",
  "remap7890",
  "remap7891",
  "remap7898",
  "remap7899",
  "remap7900",
  "remap7901",
  "remap7902",
  "remap7909",
  "remap7910",
  "remap7920",
  "remap7921",
  "remap7939",
  "remap7940",
  "remap7941",
  "remap7942",
  "remap7943",
  "remap7944",
  "u_axil_slave._1634_",
  "u_axil_slave._1635_",
  "u_axil_slave._1697_",
  "u_axil_slave._1705_",
  "u_axil_slave._1708_",
  "u_axil_slave._1709_",
  "u_axil_slave._1710_",
  "u_axil_slave._1711_",
  "u_axil_slave._1713_",
  "u_axil_slave._1714_",
  "u_axil_slave._1715_",
  "u_axil_slave._1716_",
  "u_axil_slave._1717_",
  "u_axil_slave._1744_",
  "u_axil_slave._1745_",
  "u_axil_slave._1747_",
  "u_axil_slave._1748_",
  "u_axil_slave._1749_",
  "u_axil_slave._1751_",
  "u_axil_slave._1752_",
  "u_axil_slave._1895_",
  "u_axil_slave._1896_",
  "u_axil_slave._1899_",
  "u_axil_slave._1900_",
  "u_axil_slave._1901_",
  "u_axil_slave._1902_",
  "u_axil_slave._1903_",
  "u_axil_slave._1904_",
  "u_axil_slave._1905_",
  "u_axil_slave._2179_",
  "u_axil_slave._2493_",
  "u_axil_slave._2494_",
  "u_axil_slave._2495_",
  "u_axil_slave._2496_",
  "u_axil_slave._2497_",
  "u_axil_slave._2498_",
  "u_axil_slave._2499_",
  "u_axil_slave._2500_",
  "u_axil_slave._2501_",
  "u_axil_slave._2502_",
  "u_axil_slave._2503_",
  "u_axil_slave._2504_",
  "u_axil_slave._2505_",
  "u_axil_slave._2506_",
  "u_axil_slave._2507_",
  "u_axil_slave._2508_",
  "u_axil_slave._2509_",
  "u_axil_slave._2510_",
  "u_axil_slave._2511_",
  "u_axil_slave._2512_",
  "u_axil_slave._2513_",
  "u_axil_slave._2514_",
  "u_axil_slave._2515_",
  "u_axil_slave._2516_",
  "u_axil_slave._2517_",
  "u_axil_slave._2518_",
  "u_axil_slave._2519_",
  "u_axil_slave._2520_",
  "u_axil_slave._2521_",
  "u_axil_slave._2522_",
  "u_axil_slave._2523_",
  "u_axil_slave._2524_",
  "u_axil_slave._2525_",
  "u_axil_slave._2534_",
  "u_axil_slave._2535_",
  "u_axil_slave._2536_",
  "u_axil_slave._2537_",
  "u_axil_slave._2538_",
  "u_axil_slave._2539_",
  "u_axil_slave._2540_",
  "u_axil_slave._2541_",
  "u_axil_slave._2542_",
  "u_axil_slave._2543_",
  "u_axil_slave._2544_",
  "u_axil_slave._2545_",
  "u_axil_slave._2546_",
  "u_axil_slave._2547_",
  "u_axil_slave._2548_",
  "u_axil_slave._2549_",
  "u_axil_slave._2550_",
  "u_axil_slave._2551_",
  "u_axil_slave._2552_",
  "u_axil_slave._2553_",
  "u_axil_slave._2554_",
  "u_axil_slave._2555_",
  "u_axil_slave._2556_",
  "u_axil_slave._2557_",
  "u_axil_slave._2558_",
  "u_axil_slave._2559_",
  "u_axil_slave._2560_",
  "u_axil_slave._2561_",
  "u_axil_slave._2562_",
  "u_axil_slave._2563_",
  "u_axil_slave._2564_",
  "u_axil_slave._2565_",
  "u_axil_slave._2566_",
  "u_axil_slave._2567_",
  "u_axil_slave._2568_",
  "u_axil_slave._2569_",
  "u_axil_slave._2570_",
  "u_axil_slave._2571_",
  "u_axil_slave._2572_",
  "u_axil_slave._2573_",
  "u_axil_slave._2574_",
  "u_axil_slave._2575_",
  "u_axil_slave._2576_",
  "u_axil_slave._2577_",
  "u_axil_slave._2578_",
  "u_axil_slave._2579_",
  "u_axil_slave._2580_",
  "u_axil_slave._2581_",
  "u_axil_slave._2582_",
  "u_axil_slave._2583_",
  "u_axil_slave._2584_",
  "u_axil_slave._2585_",
  "u_axil_slave._2586_",
  "u_axil_slave._2587_",
  "u_axil_slave._2588_",
  "u_axil_slave._2589_",
  "u_axil_slave._2590_",
  "u_axil_slave._2591_",
  "u_axil_slave._2592_",
  "u_axil_slave._2593_",
  "u_axil_slave._2594_",
  "u_axil_slave._2595_",
  "u_axil_slave._2596_",
  "u_axil_slave._2597_",
  "u_axil_slave._2598_",
  "u_axil_slave._2599_",
  "u_axil_slave._2600_",
  "u_axil_slave._2601_",
  "u_axil_slave._2602_",
  "u_axil_slave._2603_",
  "u_axil_slave._2604_",
  "u_axil_slave._2605_",
  "u_axil_slave._2606_",
  "u_axil_slave._2607_",
  "u_axil_slave._2608_",
  "u_axil_slave._2609_",
  "u_axil_slave._2610_",
  "u_axil_slave._2611_",
  "u_axil_slave._2612_",
  "u_axil_slave._2613_",
  "u_axil_slave._2614_",
  "u_axil_slave._2615_",
  "u_axil_slave._2616_",
  "u_axil_slave._2617_",
  "u_axil_slave._2618_",
  "u_axil_slave._2619_",
  "u_axil_slave._2620_",
  "u_axil_slave._2621_",
  "u_axil_slave._2622_",
  "u_axil_slave._2623_",
  "u_axil_slave._2624_",
  "u_axil_slave._2625_",
  "u_axil_slave._2626_",
  "u_axil_slave._2627_",
  "u_axil_slave._2628_",
  "u_axil_slave._2629_",
  "u_axil_slave._2630_",
  "u_axil_slave._2631_",
  "u_axil_slave._2632_",
  "u_axil_slave._2634_",
  "u_axil_slave._2635_",
  "u_axil_slave._2636_",
  "u_axil_slave._2637_",
  "u_axil_slave._2638_",
  "u_axil_slave._2639_",
  "u_axil_slave._2640_",
  "u_axil_slave._2641_",
  "u_axil_slave._2642_",
  "u_axil_slave._2643_",
  "u_axil_slave._2644_",
  "u_axil_slave._2645_",
  "u_axil_slave._2646_",
  "u_axil_slave._2647_",
  "u_axil_slave._2648_",
  "u_axil_slave._2649_",
  "u_axil_slave._2653_",
  "u_axil_slave._2673_",
  "u_axil_slave._2674_",
  "u_axil_slave._2675_",
  "u_axil_slave._2680_",
  "u_axil_slave._2681_",
  "u_axil_slave._2682_",
  "u_axil_slave._2683_",
  "u_axil_slave._2690_",
  "u_axil_slave._2691_",
  "u_axil_slave._2692_",
  "u_axil_slave._2693_",
  "u_axil_slave._2700_",
  "u_axil_slave._2701_",
  "u_axil_slave._2708_",
  "u_axil_slave._2709_",
  "u_axil_slave._2710_",
  "u_axil_slave._2711_",
  "u_axil_slave._2712_",
  "u_axil_slave._2713_",
  "u_axil_slave._2714_",
  "u_axil_slave._2715_",
  "u_axil_slave._2716_",
  "u_axil_slave._2717_",
  "u_axil_slave._2718_",
  "u_axil_slave._2719_",
  "u_axil_slave._2720_",
  "u_inflate._15144_",
  "u_inflate._15145_",
  "u_inflate._15146_",
  "u_inflate._15147_",
  "u_inflate._15148_",
  "u_inflate._15149_",
  "u_inflate._15150_",
  "u_inflate._15151_",
  "u_inflate._15152_",
  "u_inflate._15153_",
  "u_inflate._15154_",
  "u_inflate._15155_",
  "u_inflate._15156_",
  "u_inflate._15180_",
  "u_inflate._15181_",
  "u_inflate._15219_",
  "u_inflate._15220_",
  "u_inflate._15221_",
  "u_inflate._15222_",
  "u_inflate._15223_",
  "u_inflate._15224_",
  "u_inflate._15225_",
  "u_inflate._15226_",
  "u_inflate._15227_",
  "u_inflate._15228_",
  "u_inflate._15229_",
  "u_inflate._15230_",
  "u_inflate._15231_",
  "u_inflate._15232_",
  "u_inflate._15233_",
  "u_inflate._15234_",
  "u_inflate._19609_",
  "u_inflate._20945_",
  "u_inflate._20947_",
  "u_inflate._20948_",
  "u_inflate._20949_",
  "u_inflate._20979_",
  "u_inflate._21855_",
  "u_inflate._21876_",
  "u_inflate._22249_",
  "u_inflate._22250_",
  "u_inflate._22292_",
  "u_inflate._22293_",
  "u_inflate._22294_",
  "u_inflate._22295_",
  "u_inflate._22296_",
  "u_inflate._22297_",
  "u_inflate._22298_",
  "u_inflate._22344_",
  "u_inflate._22345_",
  "u_inflate._22346_",
  "u_inflate._22347_",
  "u_inflate._22348_",
  "u_inflate._22349_",
  "u_inflate._22350_",
  "u_inflate._22620_",
  "u_inflate._22623_",
  "u_inflate._22625_",
  "u_inflate._22627_",
  "u_inflate._22659_",
  "u_inflate._22660_",
  "u_inflate._22661_",
  "u_inflate._22662_",
  "u_inflate._22663_",
  "u_inflate._22664_",
  "u_inflate._22665_",
  "u_inflate._22699_",
  "u_inflate._22700_",
  "u_inflate._22701_",
  "u_inflate._22702_",
  "u_inflate._22712_",
  "u_inflate._22713_",
  "u_inflate._22718_",
  "u_inflate._22719_",
  "u_inflate._22720_",
  "u_inflate._22721_",
  "u_inflate._22722_",
  "u_inflate._22723_",
  "u_inflate._22724_",
  "u_inflate._22725_",
  "u_inflate._22726_",
  "u_inflate._22728_",
  "u_inflate._22729_",
  "u_inflate._22730_",
  "u_inflate._22733_",
  "u_inflate._22734_",
  "u_inflate._22735_",
  "u_inflate._22736_",
  "u_inflate._22759_",
  "u_inflate._22760_",
  "u_match_reporter._3326_",
  "u_match_reporter._3406_",
  "u_match_reporter._3566_",
  "u_match_reporter._3567_",
  "u_match_reporter._3616_",
  "u_match_reporter._3628_",
  "u_match_reporter._3630_",
  "u_match_reporter._4176_",
]
reason = "fill is removed and placed again around the new cells; the cells that the sweep removes drove only the replaced cones; new flops and clock gates are added sinks of the tree"

# Own targets of the ECO, bounded before its sign-off run
# cells_added: 1,314 copied cone cells and 124 new flops and clock gates, and
# up to about 1,500 repair buffers, as the ECO's first layout took 972.
[[goal]]
figure = "cells_added"
max = 3000

# nets_rerouted: the cones' nets, the scan links and clock leaves that change,
# and the nets that repair splits, about 3,500 in the first layout.
[[goal]]
figure = "nets_rerouted"
max = 4500

[[mode]]
name = "func"
sdc = ["constraints/pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_shift.sdc"]

# memory models that return unknown data after an idle cycle
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives the resets straight into the core and configuration domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of the configuration clock's flops for half a cycle where a scan chain passes to the core clock"

[power]
workload = "test=workload"
# feed points on the M9 straps under each bump landing, as the grid script writes them
sources.VDD = [
  ["M9", 117.250, 119.000],
  ["M9", 117.250, 123.000],
  ["M9", 117.250, 127.000],
  ["M9", 117.250, 131.000],
  ["M9", 117.250, 19.000],
  ["M9", 117.250, 23.000],
  ["M9", 117.250, 27.000],
  ["M9", 117.250, 31.000],
  ["M9", 122.250, 119.000],
  ["M9", 122.250, 123.000],
  ["M9", 122.250, 127.000],
  ["M9", 122.250, 131.000],
  ["M9", 122.250, 19.000],
  ["M9", 122.250, 23.000],
  ["M9", 122.250, 27.000],
  ["M9", 122.250, 31.000],
  ["M9", 127.250, 119.000],
  ["M9", 127.250, 123.000],
  ["M9", 127.250, 127.000],
  ["M9", 127.250, 131.000],
  ["M9", 127.250, 19.000],
  ["M9", 127.250, 23.000],
  ["M9", 127.250, 27.000],
  ["M9", 127.250, 31.000],
  ["M9", 132.250, 119.000],
  ["M9", 132.250, 123.000],
  ["M9", 132.250, 127.000],
  ["M9", 132.250, 131.000],
  ["M9", 132.250, 19.000],
  ["M9", 132.250, 23.000],
  ["M9", 132.250, 27.000],
  ["M9", 132.250, 31.000],
  ["M9", 167.250, 169.000],
  ["M9", 167.250, 173.000],
  ["M9", 167.250, 177.000],
  ["M9", 167.250, 181.000],
  ["M9", 167.250, 69.000],
  ["M9", 167.250, 73.000],
  ["M9", 167.250, 77.000],
  ["M9", 167.250, 81.000],
  ["M9", 17.250, 119.000],
  ["M9", 17.250, 123.000],
  ["M9", 17.250, 127.000],
  ["M9", 17.250, 131.000],
  ["M9", 17.250, 19.000],
  ["M9", 17.250, 23.000],
  ["M9", 17.250, 27.000],
  ["M9", 17.250, 31.000],
  ["M9", 172.250, 169.000],
  ["M9", 172.250, 173.000],
  ["M9", 172.250, 177.000],
  ["M9", 172.250, 181.000],
  ["M9", 172.250, 69.000],
  ["M9", 172.250, 73.000],
  ["M9", 172.250, 77.000],
  ["M9", 172.250, 81.000],
  ["M9", 177.250, 169.000],
  ["M9", 177.250, 173.000],
  ["M9", 177.250, 177.000],
  ["M9", 177.250, 181.000],
  ["M9", 177.250, 69.000],
  ["M9", 177.250, 73.000],
  ["M9", 177.250, 77.000],
  ["M9", 177.250, 81.000],
  ["M9", 182.250, 169.000],
  ["M9", 182.250, 173.000],
  ["M9", 182.250, 177.000],
  ["M9", 182.250, 181.000],
  ["M9", 182.250, 69.000],
  ["M9", 182.250, 73.000],
  ["M9", 182.250, 77.000],
  ["M9", 182.250, 81.000],
  ["M9", 217.250, 119.000],
  ["M9", 217.250, 123.000],
  ["M9", 217.250, 127.000],
  ["M9", 217.250, 131.000],
  ["M9", 217.250, 19.000],
  ["M9", 217.250, 23.000],
  ["M9", 217.250, 27.000],
  ["M9", 217.250, 31.000],
  ["M9", 22.250, 119.000],
  ["M9", 22.250, 123.000],
  ["M9", 22.250, 127.000],
  ["M9", 22.250, 131.000],
  ["M9", 22.250, 19.000],
  ["M9", 22.250, 23.000],
  ["M9", 22.250, 27.000],
  ["M9", 22.250, 31.000],
  ["M9", 222.250, 119.000],
  ["M9", 222.250, 123.000],
  ["M9", 222.250, 127.000],
  ["M9", 222.250, 131.000],
  ["M9", 222.250, 19.000],
  ["M9", 222.250, 23.000],
  ["M9", 222.250, 27.000],
  ["M9", 222.250, 31.000],
  ["M9", 227.250, 119.000],
  ["M9", 227.250, 123.000],
  ["M9", 227.250, 127.000],
  ["M9", 227.250, 131.000],
  ["M9", 227.250, 19.000],
  ["M9", 227.250, 23.000],
  ["M9", 227.250, 27.000],
  ["M9", 227.250, 31.000],
  ["M9", 232.250, 119.000],
  ["M9", 232.250, 123.000],
  ["M9", 232.250, 127.000],
  ["M9", 232.250, 131.000],
  ["M9", 232.250, 19.000],
  ["M9", 232.250, 23.000],
  ["M9", 232.250, 27.000],
  ["M9", 232.250, 31.000],
  ["M9", 267.250, 69.000],
  ["M9", 267.250, 73.000],
  ["M9", 267.250, 77.000],
  ["M9", 267.250, 81.000],
  ["M9", 27.250, 119.000],
  ["M9", 27.250, 123.000],
  ["M9", 27.250, 127.000],
  ["M9", 27.250, 131.000],
  ["M9", 27.250, 19.000],
  ["M9", 27.250, 23.000],
  ["M9", 27.250, 27.000],
  ["M9", 27.250, 31.000],
  ["M9", 272.250, 69.000],
  ["M9", 272.250, 73.000],
  ["M9", 272.250, 77.000],
  ["M9", 272.250, 81.000],
  ["M9", 277.250, 69.000],
  ["M9", 277.250, 73.000],
  ["M9", 277.250, 77.000],
  ["M9", 277.250, 81.000],
  ["M9", 282.250, 69.000],
  ["M9", 282.250, 73.000],
  ["M9", 282.250, 77.000],
  ["M9", 282.250, 81.000],
  ["M9", 32.250, 119.000],
  ["M9", 32.250, 123.000],
  ["M9", 32.250, 127.000],
  ["M9", 32.250, 131.000],
  ["M9", 32.250, 19.000],
  ["M9", 32.250, 23.000],
  ["M9", 32.250, 27.000],
  ["M9", 32.250, 31.000],
  ["M9", 67.250, 169.000],
  ["M9", 67.250, 173.000],
  ["M9", 67.250, 177.000],
  ["M9", 67.250, 181.000],
  ["M9", 67.250, 69.000],
  ["M9", 67.250, 73.000],
  ["M9", 67.250, 77.000],
  ["M9", 67.250, 81.000],
  ["M9", 72.250, 169.000],
  ["M9", 72.250, 173.000],
  ["M9", 72.250, 177.000],
  ["M9", 72.250, 181.000],
  ["M9", 72.250, 69.000],
  ["M9", 72.250, 73.000],
  ["M9", 72.250, 77.000],
  ["M9", 72.250, 81.000],
  ["M9", 77.250, 169.000],
  ["M9", 77.250, 173.000],
  ["M9", 77.250, 177.000],
  ["M9", 77.250, 181.000],
  ["M9", 77.250, 69.000],
  ["M9", 77.250, 73.000],
  ["M9", 77.250, 77.000],
  ["M9", 77.250, 81.000],
  ["M9", 82.250, 169.000],
  ["M9", 82.250, 173.000],
  ["M9", 82.250, 177.000],
  ["M9", 82.250, 181.000],
  ["M9", 82.250, 69.000],
  ["M9", 82.250, 73.000],
  ["M9", 82.250, 77.000],
  ["M9", 82.250, 81.000]
]
sources.VSS = [
  ["M9", 119.750, 169.000],
  ["M9", 119.750, 173.000],
  ["M9", 119.750, 177.000],
  ["M9", 119.750, 181.000],
  ["M9", 119.750, 69.000],
  ["M9", 119.750, 73.000],
  ["M9", 119.750, 77.000],
  ["M9", 119.750, 81.000],
  ["M9", 124.750, 169.000],
  ["M9", 124.750, 173.000],
  ["M9", 124.750, 177.000],
  ["M9", 124.750, 181.000],
  ["M9", 124.750, 69.000],
  ["M9", 124.750, 73.000],
  ["M9", 124.750, 77.000],
  ["M9", 124.750, 81.000],
  ["M9", 129.750, 169.000],
  ["M9", 129.750, 173.000],
  ["M9", 129.750, 177.000],
  ["M9", 129.750, 181.000],
  ["M9", 129.750, 69.000],
  ["M9", 129.750, 73.000],
  ["M9", 129.750, 77.000],
  ["M9", 129.750, 81.000],
  ["M9", 169.750, 119.000],
  ["M9", 169.750, 123.000],
  ["M9", 169.750, 127.000],
  ["M9", 169.750, 131.000],
  ["M9", 169.750, 19.000],
  ["M9", 169.750, 23.000],
  ["M9", 169.750, 27.000],
  ["M9", 169.750, 31.000],
  ["M9", 174.750, 119.000],
  ["M9", 174.750, 123.000],
  ["M9", 174.750, 127.000],
  ["M9", 174.750, 131.000],
  ["M9", 174.750, 19.000],
  ["M9", 174.750, 23.000],
  ["M9", 174.750, 27.000],
  ["M9", 174.750, 31.000],
  ["M9", 179.750, 119.000],
  ["M9", 179.750, 123.000],
  ["M9", 179.750, 127.000],
  ["M9", 179.750, 131.000],
  ["M9", 179.750, 19.000],
  ["M9", 179.750, 23.000],
  ["M9", 179.750, 27.000],
  ["M9", 179.750, 31.000],
  ["M9", 19.750, 169.000],
  ["M9", 19.750, 173.000],
  ["M9", 19.750, 177.000],
  ["M9", 19.750, 181.000],
  ["M9", 19.750, 69.000],
  ["M9", 19.750, 73.000],
  ["M9", 19.750, 77.000],
  ["M9", 19.750, 81.000],
  ["M9", 219.750, 169.000],
  ["M9", 219.750, 173.000],
  ["M9", 219.750, 177.000],
  ["M9", 219.750, 181.000],
  ["M9", 219.750, 69.000],
  ["M9", 219.750, 73.000],
  ["M9", 219.750, 77.000],
  ["M9", 219.750, 81.000],
  ["M9", 224.750, 169.000],
  ["M9", 224.750, 173.000],
  ["M9", 224.750, 177.000],
  ["M9", 224.750, 181.000],
  ["M9", 224.750, 69.000],
  ["M9", 224.750, 73.000],
  ["M9", 224.750, 77.000],
  ["M9", 224.750, 81.000],
  ["M9", 229.750, 169.000],
  ["M9", 229.750, 173.000],
  ["M9", 229.750, 177.000],
  ["M9", 229.750, 181.000],
  ["M9", 229.750, 69.000],
  ["M9", 229.750, 73.000],
  ["M9", 229.750, 77.000],
  ["M9", 229.750, 81.000],
  ["M9", 24.750, 169.000],
  ["M9", 24.750, 173.000],
  ["M9", 24.750, 177.000],
  ["M9", 24.750, 181.000],
  ["M9", 24.750, 69.000],
  ["M9", 24.750, 73.000],
  ["M9", 24.750, 77.000],
  ["M9", 24.750, 81.000],
  ["M9", 269.750, 119.000],
  ["M9", 269.750, 123.000],
  ["M9", 269.750, 127.000],
  ["M9", 269.750, 131.000],
  ["M9", 269.750, 19.000],
  ["M9", 269.750, 23.000],
  ["M9", 269.750, 27.000],
  ["M9", 269.750, 31.000],
  ["M9", 274.750, 119.000],
  ["M9", 274.750, 123.000],
  ["M9", 274.750, 127.000],
  ["M9", 274.750, 131.000],
  ["M9", 274.750, 19.000],
  ["M9", 274.750, 23.000],
  ["M9", 274.750, 27.000],
  ["M9", 274.750, 31.000],
  ["M9", 279.750, 119.000],
  ["M9", 279.750, 123.000],
  ["M9", 279.750, 127.000],
  ["M9", 279.750, 131.000],
  ["M9", 279.750, 19.000],
  ["M9", 279.750, 23.000],
  ["M9", 279.750, 27.000],
  ["M9", 279.750, 31.000],
  ["M9", 29.750, 169.000],
  ["M9", 29.750, 173.000],
  ["M9", 29.750, 177.000],
  ["M9", 29.750, 181.000],
  ["M9", 29.750, 69.000],
  ["M9", 29.750, 73.000],
  ["M9", 29.750, 77.000],
  ["M9", 29.750, 81.000],
  ["M9", 69.750, 119.000],
  ["M9", 69.750, 123.000],
  ["M9", 69.750, 127.000],
  ["M9", 69.750, 131.000],
  ["M9", 69.750, 19.000],
  ["M9", 69.750, 23.000],
  ["M9", 69.750, 27.000],
  ["M9", 69.750, 31.000],
  ["M9", 74.750, 119.000],
  ["M9", 74.750, 123.000],
  ["M9", 74.750, 127.000],
  ["M9", 74.750, 131.000],
  ["M9", 74.750, 19.000],
  ["M9", 74.750, 23.000],
  ["M9", 74.750, 27.000],
  ["M9", 74.750, 31.000],
  ["M9", 79.750, 119.000],
  ["M9", 79.750, 123.000],
  ["M9", 79.750, 127.000],
  ["M9", 79.750, 131.000],
  ["M9", 79.750, 19.000],
  ["M9", 79.750, 23.000],
  ["M9", 79.750, 27.000],
  ["M9", 79.750, 31.000]
]
