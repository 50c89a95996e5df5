# Clock port behind a register's clock pin, through buffers, inverters and
# clock gates, as {port muxed}. A clock mux is followed on its functional
# input, so the core_clk and link_clk trees read {core_clk 1} and
# {link_clk 1}, and the raw tck branch reads {tck 0}.
proc clock_root {net} {
  set muxed 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $muxed]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_mux2* {
        set muxed 1
        set net [[$driver findITerm A0] getNet]
      }
      sg13g2_slgcp* - sg13g2_lgcp* {
        set net [[$driver findITerm CLK] getNet]
      }
      sg13g2_buf* - sg13g2_inv* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        return {}
      }
    }
  }
  return {}
}
