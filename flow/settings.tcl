# ------------------------------------------------------------------
# settings.tcl  Flow settings of platte_agu, by stage
# ------------------------------------------------------------------

set design            platte_agu
set result_dir        build/flow
set thread_count      8

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set lib_dir           $platform_dir/lib/NLDM
set lef_dir           $platform_dir/lef

set tech_lef          $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs         [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs        [list $lef_dir/fakeram_256x128.lef]

set threshold_tags    {RVT LVT SLVT}

# Slow corner, standard cells first so that they set the units (ps, fF)
proc corner_libs {corner} {
    set files {}
    foreach tag $::threshold_tags {
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}
set slow_libs         [corner_libs SS]
set macro_libs        [list $lib_dir/fakeram_256x128.lib]

set rc_script         $platform_dir/setRC.tcl

set macro_master      fakeram_256x128
set tap_master        TAPCELL_ASAP7_75t_R
set tie_low           {TIELOx1_ASAP7_75t_R L}
set tie_high          {TIEHIx1_ASAP7_75t_R H}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The flow is driven by the constraints of the 1.2 GHz grade. The port
# budgets are those of the 1.15 GHz grade in ps, so setup met at
# 833.333 ps holds at 869.565 ps too.
set func_sdc          constraints/func_1g2.sdc
set base_func_sdc     constraints/func.sdc
set shift_sdc         constraints/shift.sdc

# Fractional drives crowd pin access on ASAP7. DFFHQx4 and DFFLQx4 have
# no scan twin, and the asynchronous flop none either. Scan flops come
# only from the scan swap.
set layout_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set synth_dont_use    [concat $layout_dont_use {SDF*}]

set slvt_share_max    0.25

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site              asap7sc7p5t

# Outline, frozen at the first synthesis of the RTL at its chosen
# reuse window depth of three lines
# Standard cells of 6,071.8 um2 and twelve macros of 16.72 x 84.00 um,
# 16,853.8 um2, at 50 % starting utilization need a core of
# 2 x 22,925.6 = 45,851.2 um2. At 1.6:1 that is sqrt(1.6 x 45,851.2) =
# 270.85 um by 169.28 um, snapped to 5,016 sites and 627 rows:
# 270.864 x 169.290 um, 1.600:1 and 49.99 %.
set synth_cell_area   6071.8
set utilization       0.50
set aspect_ratio      1.6
set core_width        270.864
set core_height       169.290

# Macro row
# Six pairs with a shared pin channel, west to east: flt0/flt1,
# act0/act1, act2/act3, act4/act5, act6/act7, flt2/flt3. The west macro
# of each pair is R180 and the east one MX, so rd_out leaves each channel
# at its north end. The bottom edge lies on row 148, which parts the
# 85.3 um left over as 40.0 um south and 45.3 um north, and puts the
# macros' M4 pins on the M4 tracks (rows 8n + 4 do).
set macro_order       {filter 0 filter 1 activation 0 activation 1 activation 2 activation 3
                       activation 4 activation 5 activation 6 activation 7 filter 2 filter 3}
set macro_width       16.720
set macro_height      84.000
set macro_row_y       39.960
set macro_halo        2.000

# Taps
set tap_distance      20.0

# Pins, frozen at Release 1.3's places (generated list, see its head)
set pin_places_file   flow/pin_places.txt

# M7 reserved for the top level
# The middle third of each of nine equal periods of M7 tracks, so the
# top's wires get bundles about 10 um wide.
set m7_stripe_count   9
set m7_reserved_share [expr {1.0 / 3}]

# Routing layers
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_signal_layer  M7

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Straps as {width spacing pitch offset} in um. M8 and M9 carry each
# rail every 10 um, so a bump pad, taken as 16 um wide, always lands on
# a strap of its own rail.
set pdn_m5            {0.120 0.072 5.400 0.300}
set pdn_m6            {0.288 0.096 5.400 0.513}
set pdn_m7            {0.544 0.480}
set pdn_m8            {1.600 3.400 10.000 2.000}
set pdn_m9            {1.600 3.400 10.000 2.000}
set pdn_sram_m5       {0.120 0.072 2.160 0.540}

# Via cut pitches that keep the deck's via spacing on V6 to V8
set pdn_cut_m6_m7     0.078
set pdn_cut_m7_m8     0.078
set pdn_cut_m8_m9     0.114

# Bumps for the feed points of the IR analysis
set bump_pitch        50.0
set bump_pad          16.0
set bump_phases       {{0 0} {25 0} {0 25} {25 25}}

# ------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------

set place_density     0.60
set scan_chains       16
set clock_ports       {clk core reg_clk register}
set reset_ports       {rst_n reg_rst_n}
set lockup_master     DLLx1_ASAP7_75t_R
set port_buffer       BUFx2_ASAP7_75t_R
set route_adjustment  0.25

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Groups of spare cells for metal-only fixes (specification, section
# "Spare cells"). The centres come from flow/spare_lattice.py: each
# point of the rows lies within 17 um of a centre, which leaves 3 um of
# the 20 um bound for the group's own extent.
set spare_sites_file      flow/spare_sites.txt
set spare_cover_radius    17.0
set spare_distance_limit  20.0

# One group, as {name master row tie}: RVT at the smallest drive the
# flow allows, scan flops as the design's own, and a second, stronger
# inverter and buffer for slew and drive fixes. Flops, ties and the
# first inverter stand on the lower row, the rest on the upper.
set spare_group_cells {
    {flop0  SDFHx1_ASAP7_75t_R  lower -}
    {flop1  SDFHx1_ASAP7_75t_R  lower -}
    {tie_lo TIELOx1_ASAP7_75t_R lower -}
    {tie_hi TIEHIx1_ASAP7_75t_R lower -}
    {inv0   INVx1_ASAP7_75t_R   lower low}
    {inv1   INVx2_ASAP7_75t_R   upper low}
    {buf0   BUFx2_ASAP7_75t_R   upper low}
    {buf1   BUFx4_ASAP7_75t_R   upper low}
    {nand2  NAND2x1_ASAP7_75t_R upper low}
    {nor2   NOR2x1_ASAP7_75t_R  upper high}
    {ao21   AO21x1_ASAP7_75t_R  upper low}
    {oa21   OA21x2_ASAP7_75t_R  upper high}
    {ao22   AO22x1_ASAP7_75t_R  upper low}
    {xnor2  XNOR2x2_ASAP7_75t_R upper low}
}

# The spare flops hang on the core clock tree like the design's own,
# all but the last of each chain's run behind a gate of the run
set spare_clock_port      clk
set spare_scan_enable_port scan_en
set spare_gate_master     ICGx1_ASAP7_75t_R
set spare_enable_master   SDFHx1_ASAP7_75t_R
