# ------------------------------------------------------------------
# config.tcl: flow settings of hts_top by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

namespace eval flow {
    variable top              hts_top
    variable threads          8
    variable seed             1
    variable main_mode        func

    # speed grade and its core clock period, which make sets
    variable grade            $::env(FLOW_GRADE)
    variable clock_period     $::env(CORE_CLOCK_PERIOD)
}

namespace eval kit {
    variable platform         $::env(FLOW_HOME)/platforms/ihp-sg13g2
    variable tech_lef         $platform/lef/sg13g2_tech.lef
    variable cell_lef         $platform/lef/sg13g2_stdcell.lef
    variable sram             RM_IHPSG13_1P_512x64_c2_bm_bist
    variable sram_lef         $platform/lef/$sram.lef
    variable views            build/flow/kit
    variable slow_libs        [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                   $views/${sram}_slow_1p08V_125C.lib]
    variable fast_libs        [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                   $views/${sram}_fast_1p32V_m55C.lib]
    variable typical_libs     [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                   $views/${sram}_typ_1p20V_25C.lib]
    variable wire_rc          $platform/setRC.tcl
    variable extraction_rules $platform/IHP_rcx_patterns.rules
    variable cut_resistance   {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0
                               TopVia1 4.0 TopVia2 2.2}
    variable site             CoreSite
    variable tie_low          {sg13g2_tielo L_LO}
    variable tie_high         {sg13g2_tiehi L_HI}
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Only the single-drive flops have the scan twins that the swap maps to.
# Clock gates come from the RTL alone, and latches and three-state cells
# have no place in this design.
namespace eval synth {
    # SYNTH_FILES names another file list, such as the ECO revision's
    # patched copy (eco/eco.mk).
    variable files            [expr {[info exists ::env(SYNTH_FILES)] ? $::env(SYNTH_FILES) : "rtl/files.f"}]
    variable sdc              constraints/hts_top_func.sdc
    variable dont_use         {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1
                               sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
                               sg13g2_ebufn_* sg13g2_einvn_*}
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core and die of the outline in section 8.1 of the specification, snapped
# to whole rows and sites, margins too.
namespace eval floorplan {
    variable core_width       2940.0
    variable core_height      2262.0
    variable die_margin       20.0

    # SRAM rows by lane: band, place from the core edge, orientation
    variable rows             {0 {south 0 MX} 1 {south 1 R0} 2 {north 1 MX} 3 {north 0 R0}}
    variable banks            3
    variable row_end          100.0
    variable channel          150.0
    variable halo             20.0
    variable channel_density  50
    variable regfile_density  40

    # middle band strips from south to north
    variable strips           {lane0 lane1 regfile lane2 lane3}

    # pin layers and spacing
    variable pin_h_layer      Metal3
    variable pin_v_layer      Metal2
    variable pin_margin       10.0

    # pin places of release 1.1, which every grade but its own keeps
    variable pin_places       [dict get {128 {} 144 flow/pin_places.tsv} $flow::grade]
}

# ------------------------------------------------------------------
# Every layout stage
# ------------------------------------------------------------------

# Repairs keep every flop at the single-drive scan cell and add no clock gate.
namespace eval layout {
    variable signal_layers    Metal2-Metal5
    variable clock_layers     Metal2-Metal5
    variable dont_use         {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
                               sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
                               sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}
}

# ------------------------------------------------------------------
# Tracks and routing
# ------------------------------------------------------------------

# Tracks on the cells' own grid of 0.48 um in x and 0.42 um in y.
namespace eval route {
    variable tracks           {Metal1    {0.48 0.42 0.0  0.0}
                               Metal2    {0.48 0.42 0.0  0.0}
                               Metal3    {0.48 0.42 0.0  0.0}
                               Metal4    {0.48 0.42 0.0  0.0}
                               Metal5    {0.48 0.42 0.0  0.0}
                               TopMetal1 {2.28 2.28 1.46 1.46}
                               TopMetal2 {4.0  4.0  2.0  2.0}}
    variable adjustments      {Metal2 0.3  Metal3 0.35 Metal4 0.1  Metal5 0.15}
    variable overflow_rounds  100
    variable overflow_limit   500
    variable diode            sg13g2_antennanp
    variable antenna_margin   20
    variable fill             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    variable route_rounds     2
}

# ------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------

# Slack that the repair of the routed layout aims to keep in hand, in ns,
# and its most rounds.
namespace eval repair {
    variable setup_margin     0.05
    variable hold_margin      0.03
    variable rounds           3

    # Setup slack that every stage holds at the line-buffer store registers
    # beyond the constraints, by grade, so that the ECO's saturator fits
    # ahead of them with the base cells held. Repair and area recovery see
    # it as uncertainty. As mapped, the saturator and its loads on the
    # clamp's nets cost up to 1.4 ns there, so 0.45 ns left the ECO's
    # first repair 0.79 ns short.
    variable store_registers  {gen_lane*.u_lane.u_linebuf.stored_q*}
    variable store_margin     [dict get {128 0.0 144 1.2} $flow::grade]
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

namespace eval scan {
    variable swap             {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
    variable unused_qn        sg13g2_sdfrbpq_1
    variable enable           scan_en
    variable chains           18
    variable max_length       1000
    variable fixed_ports      {reg_clk 17}
    variable stripe           40.0
    variable first_stage      {*.stage_q\[0\]*}
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

namespace eval grid {
    variable rail_width       0.44
    variable top_width        4.0
    variable top_pitch        75.6
    variable top_offset       37.8
    variable sram_width       2.0
    variable sram_pitch       24.0
    variable sram_offset      6.0
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

namespace eval place {
    variable density          0.60
    variable tie_group        8
    variable loop_density     0.70
    variable overflow         0.10
    variable adjustments      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Leaves hold at most the library's fanout limit of 8. Each clock gate
# drives one buffer, and the control register's leaf keeps one free place
# for the flop that the ECO adds.
namespace eval cts {
    variable gate             sg13g2_slgcp_1
    variable tree_buffer      sg13g2_buf_16
    variable inverter         sg13g2_inv_4
    variable balance_samples  40
    variable delay_buffer     sg13g2_buf_4
    variable delay_step       0.10
    variable balance_rounds   8
    variable gate_buffer      sg13g2_buf_4
    variable gate_diameter    300.0
    variable tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    variable root_buffer      sg13g2_buf_8
    variable leaf_buffer      sg13g2_buf_4
    variable leaf_diameter    150.0
    variable cluster_size     8
    variable cluster_diameter 80.0
    variable max_skew         0.30
    variable small_tree       10
    variable small_buffer     sg13g2_buf_4
    variable sram_clock       A_CLK
    variable sram_buffer      sg13g2_buf_8
    variable sram_gap         4.0

    # SRAM clock buffers hang on the nearest net above the register leaves,
    # or with the channel rule on the nearest whose driver is in the SRAM's
    # own pin channel.
    variable sram_parents     [dict get {128 nearest 144 channel} $flow::grade]
    variable spare_leaf       {u_regfile.run_q*}
    variable hold_margin      0.10

    # Setup slack that the repair after the tree aims at. 0.3 ns covered
    # the fall from the tree to the routed layout of run 10 (1.0 ns, of
    # the estimates' wire resistance). The layouts of runs 73 and 84 gained
    # setup slack from the tree to the routed repair, and their loop paths
    # never reach 0.3 ns after the tree, where the repair spent area on
    # them to its price.
    variable setup_margin     0.10
}

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each view is a session of its own on the routed layout, under 2 GB.
namespace eval handoff {
    variable threads          2
}
