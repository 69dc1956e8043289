# ============================================================================
# region_image.tcl
# Cell boxes by region and trunk wiring for the placement picture
# ============================================================================

# Writes IRC_REGION_DUMP from the stage database IRC_IMAGE_STAGE: one line
# per cell (box, kind, region) and one per trunk connection (driver to load).

source [file join [file dirname [info script]] .. flow pd_load.tcl]

set stage [env_or_default IRC_IMAGE_STAGE 9_cts]
set dump  [env_or_default IRC_REGION_DUMP $pd_dir/$stage.regions]
read_db $pd_dir/$stage.odb

# Region of a register: the gate above it, or the rule of the ungated ones
proc clock_region { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    if { [[$source getMaster] getName] eq "sg13g2_slgcp_1" } {
      return [region_of_gate [$source getName]]
    }
    if { ![string match sg13g2_buf* [[$source getMaster] getName]] } {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if { [regexp {^(u_vin\.|vi_|credit_return)} [$inst getName]] } {
    return ports
  }
  return cfg
}

set channel [open $dump w]
foreach inst [[top_block] getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
    set region -
  } elseif { [regexp {^(core_clk|cfg_clk)_} [$inst getName]] } {
    set kind trunk
    set region -
  } elseif { [$master getName] eq "sg13g2_slgcp_1" } {
    set kind gate
    set region [region_of_gate [$inst getName]]
  } elseif { [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL" } {
    set kind register
    set region [clock_region $inst]
  } else {
    set kind cell
    set region -
  }
  puts $channel [format "cell %.1f %.1f %.1f %.1f %s %s" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $kind $region]
}

# Trunk wiring: each net driven by a trunk buffer or a root multiplexer
foreach inst [[top_block] getInsts] {
  set name [$inst getName]
  if { ![regexp {^(core_clk|cfg_clk)_} $name] && ![string match *clock_mux* $name] } {
    continue
  }
  set output [expr { [$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm A0] }]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lassign [$iterm getAvgXY] - x0 y0
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          lassign [[$load getInst] getLocation] x1 y1
          puts $channel [format "wire %.1f %.1f %.1f %.1f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
      }
    }
  }
}
close $channel
puts "Wrote $dump"
