# deliberate test bug: damages a placed database in one way, named by FAULT, for the own checks to catch
read_db $::env(IN_DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  macro_orientation {
    # The first north-row macro turned to face north.
    set macro [$block findInst u_vit/u_surv/u_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setPlacementStatus FIRM
  }
  pin_side {
    # A message output moved to the west edge.
    set bpin [lindex [[$block findBTerm msg_tvalid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 0 [expr {$y - 150}] 1000 [expr {$y + 150}]
  }
  chain_domain {
    # The last flop of a core_clk chain and of the sym_clk chain trade places.
    source flow/scan_trace.tcl
    set core [lindex [trace_chain 0] end]
    set sym [lindex [trace_chain 9] end]
    set core_in [[$core findITerm SCD] getNet]
    set sym_in [[$sym findITerm SCD] getNet]
    set core_out [[$core findITerm Q] getNet]
    set sym_out [[$sym findITerm Q] getNet]
    [$core findITerm SCD] connect $sym_in
    [$sym findITerm SCD] connect $core_in
    set buffers {}
    foreach net [list $core_out $sym_out] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__buf_} [[$inst getMaster] getName]] &&
            [llength [[[$inst findITerm X] getNet] getBTerms]]} {
          lappend buffers $iterm
          break
        }
      }
    }
    [lindex $buffers 0] connect $sym_out
    [lindex $buffers 1] connect $core_out
  }
  met5_signal {
    # A signal wire on met5.
    set net [[$block findBTerm msg_tvalid] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
    $encoder addPoint 100000 100000
    $encoder addPoint 200000 100000
    $encoder end
  }
  halo_gap {
    # The widest halo piece of the first north-row macro taken away.
    set box [[$block findInst u_vit/u_surv/u_macro] getBBox]
    set widest ""
    foreach blockage [$block getBlockages] {
      set piece [$blockage getBBox]
      if {[$blockage isSoft] || [$piece yMin] < [$box yMax] || [$piece yMin] > [$box yMax] + 10000 ||
          [$piece xMax] < [$box xMin] || [$piece xMin] > [$box xMax]} continue
      if {$widest eq "" || [$piece getDX] > [[$widest getBBox] getDX]} { set widest $blockage }
    }
    odb::dbBlockage_destroy $widest
  }
  unconnected_supply {
    # One cell's power pin taken off its net.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      [$inst findITerm VPWR] disconnect
      break
    }
  }
  default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(OUT_DB)
