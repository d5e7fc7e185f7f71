# Release 2.1 netlist edit: the decision enable built from spare cells.
#
#   strobe_n = NAND2(reg_we, decode of 0x33)
#   next     = AOI22(rst_config, rst_config, enable_n, strobe_n)
#   flop     = SDFHx1, QN = enable_n
#   decide   = the center-valid input of the decide cone ORed with enable_n
#              through an AO22 whose pairs are tied together
#
# Every signal is found from register names of the RTL and from the cells'
# Liberty functions, never from a generated net or cell name. The same
# procedures edit the synthesized netlist and the routed database.

proc eco2_block {} {
  return [ord::get_db_block]
}

proc eco2_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc eco2_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc eco2_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco2_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the one register whose instance name matches the regular expression
proc eco2_register {pattern} {
  set found {}
  foreach inst [[eco2_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [eco2_is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 300 "[llength $found] registers match $pattern, expected one"
  }
  return [lindex $found 0]
}

# the register's output net and its polarity against the stored value
proc eco2_register_output {inst} {
  foreach {pin inverted} {Q 0 QN 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $inverted]
    }
  }
  utl::error FLW 301 "register [$inst getName] drives no net"
}

# Every net that carries a register's value through buffers and inverters,
# as {net inverted} pairs.
proc eco2_repeated_nets {inst} {
  set nets [list [eco2_register_output $inst]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach load [eco2_loads $net] {
      set cell [$load getInst]
      if {![eco2_is_repeater $cell]} {
        continue
      }
      set output [eco2_output_net $cell]
      if {$output eq "NULL"} {
        continue
      }
      set flips [regexp {^INV} [[$cell getMaster] getName]]
      lappend nets [list $output [expr {$inverted ^ $flips}]]
    }
  }
  return $nets
}

proc eco2_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# registers reached from an input pin through combinational cells
proc eco2_cone_ends {iterm} {
  set ends {}
  set seen {}
  set work [list [$iterm getInst]]
  while {[llength $work] > 0} {
    set inst [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set net [eco2_output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [eco2_loads $net] {
      set cell [$load getInst]
      if {[eco2_is_register $cell]} {
        dict set ends [$cell getName] 1
      } else {
        lappend work $cell
      }
    }
  }
  return [dict keys $ends]
}

# Liberty function evaluation
proc eco2_function {iterm} {
  set master [[$iterm getInst] getMaster]
  set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  if {$port eq ""} {
    utl::error FLW 302 "no Liberty pin for [$master getName]/[[$iterm getMTerm] getName]"
  }
  set text [[lindex $port 0] function]
  if {$text eq ""} {
    utl::error FLW 303 "[$master getName]/[[$iterm getMTerm] getName] has no function"
  }
  return $text
}

# The value of a net for one assignment of the support registers
# ({register value}); "" where the net depends on anything else.
proc eco2_evaluate {net assignment {depth 0}} {
  if {$depth > 12} {
    return ""
  }
  set driver [eco2_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {[eco2_is_register $inst]} {
    if {![dict exists $assignment [$inst getName]]} {
      return ""
    }
    set value [dict get $assignment [$inst getName]]
    return [expr {[[$driver getMTerm] getName] eq "QN" ? !$value : $value}]
  }
  set text [eco2_function $driver]
  set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [eco2_evaluate [$iterm getNet] $assignment [expr {$depth + 1}]]
    if {$value eq ""} {
      return ""
    }
    dict set values [[$iterm getMTerm] getName] $value
  }
  set expression [regsub -all {\*} $text { \&\& }]
  set expression [regsub -all {\+} $expression { || }]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $values \1]}]
  return [expr [subst $expression]]
}

# Nets in the fan-in of a pin, up to the registers
proc eco2_fanin_nets {iterm} {
  set nets {}
  set work [list [$iterm getNet]]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    set driver [eco2_driver $net]
    if {$driver eq "" || [eco2_is_register [$driver getInst]]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend work [$input getNet]
      }
    }
  }
  return [dict values $nets]
}

# the address registers, bit by bit: reg_addr[4:0], and bit 5 (the grid)
# in the register that synthesis named after the grid-Z select
proc eco2_address_registers {} {
  set registers {}
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend registers [eco2_register [format {^reg_addr\\?\[%d\\?\]\$} $bit]]
  }
  lappend registers [eco2_register {^u_config\.g_grid\\?\[1\\?\]\.selected\$}]
  return $registers
}

# The net that decodes an address, found in the write enable of the
# register that the address selects. Returns {net inverted}.
proc eco2_decode_net {address target} {
  set registers [eco2_address_registers]
  set found {}
  foreach net [eco2_fanin_nets [$target findITerm D]] {
    set matches 1
    set inverted ""
    for {set value 0} {$value < 64} {incr value} {
      set assignment {}
      for {set bit 0} {$bit < 6} {incr bit} {
        dict set assignment [[lindex $registers $bit] getName] [expr {($value >> $bit) & 1}]
      }
      set result [eco2_evaluate $net $assignment]
      if {$result eq ""} {
        set matches 0
        break
      }
      set expected [expr {$value == $address}]
      if {$inverted eq ""} {
        set inverted [expr {$result != $expected}]
      }
      if {($result ^ $inverted) != $expected} {
        set matches 0
        break
      }
    }
    if {$matches} {
      lappend found [list $net $inverted]
    }
  }
  set positive [lsearch -all -inline -index 1 $found 0]
  if {[llength $positive] == 0} {
    utl::error FLW 304 "no net decodes address [format 0x%02x $address] in the enable of [$target getName]"
  }
  return [lindex $positive 0]
}

# the signals that the edit reads
proc eco2_signals {} {
  set signals {}

  # reg_we as its register drives it
  set reg_we [eco2_register {^reg_we\$}]
  lassign [eco2_register_output $reg_we] net inverted
  if {!$inverted} {
    utl::error FLW 305 "reg_we is driven true, the edit expects its QN"
  }
  dict set signals reg_we_n $net

  # THRESH1 of grid Z is thresh[1][1], bits 63:48 of the flattened file
  set target [eco2_register {^thresh\\?\[48\\?\]\$}]
  dict set signals decode [lindex [eco2_decode_net 0x33 $target] 0]

  # the configuration unit's registered reset, true
  set rst_config [eco2_register {^rst_config\$}]
  set reset ""
  foreach pair [eco2_repeated_nets $rst_config] {
    lassign $pair net inverted
    if {!$inverted} {
      set reset $net
      break
    }
  }
  if {$reset eq ""} {
    utl::error FLW 306 "no true copy of rst_config"
  }
  dict set signals reset $reset

  # the center-valid loads whose cone reaches the decision stage registers
  set center_valid [eco2_register {^center_valid\$}]
  set decide_loads {}
  foreach pair [eco2_repeated_nets $center_valid] {
    lassign $pair net inverted
    foreach load [eco2_loads $net] {
      if {[eco2_is_repeater [$load getInst]] || [eco2_is_register [$load getInst]]} {
        continue
      }
      set ends [eco2_cone_ends $load]
      set stage [lsearch -all -inline -regexp $ends {^u_decision\.stage_(flip|fault|toggle)}]
      if {[llength $stage] == 0} {
        continue
      }
      if {[llength $stage] != [llength $ends]} {
        utl::error FLW 307 "[[$load getInst] getName] reaches the decision stage and other registers"
      }
      if {!$inverted} {
        utl::error FLW 308 "[[$load getInst] getName] reads center valid true, the edit expects it inverted"
      }
      lappend decide_loads $load
    }
  }
  if {[llength $decide_loads] != 1} {
    utl::error FLW 309 "[llength $decide_loads] center-valid loads reach the decision stage, expected one"
  }
  dict set signals decide_load [lindex $decide_loads 0]
  return $signals
}

# Spare cells and their tie nets are dont_touch. The mark is lifted for
# each change and put back, so the used spares stay untouched by later
# tools.
proc eco2_attach {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net ne "NULL"} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }
  $inst setDoNotTouch $kept_inst
  return $old
}

# cells: a dict of role -> instance for inverter, nand, aoi, flop and ao
proc eco2_connect {signals cells} {
  set block [eco2_block]
  set reg_we [odb::dbNet_create $block eco2_reg_we]
  set strobe_n [odb::dbNet_create $block eco2_strobe_n]
  set next [odb::dbNet_create $block eco2_enable_next]
  set enable_n [odb::dbNet_create $block eco2_enable_n]
  set center_valid_n [odb::dbNet_create $block eco2_center_valid_n]

  set inverter [dict get $cells inverter]
  eco2_attach [$inverter findITerm A] [dict get $signals reg_we_n]
  eco2_attach [$inverter findITerm Y] $reg_we

  set nand [dict get $cells nand]
  eco2_attach [$nand findITerm A] $reg_we
  eco2_attach [$nand findITerm B] [dict get $signals decode]
  eco2_attach [$nand findITerm Y] $strobe_n

  set aoi [dict get $cells aoi]
  eco2_attach [$aoi findITerm A1] [dict get $signals reset]
  eco2_attach [$aoi findITerm A2] [dict get $signals reset]
  eco2_attach [$aoi findITerm B1] $enable_n
  eco2_attach [$aoi findITerm B2] $strobe_n
  eco2_attach [$aoi findITerm Y] $next

  set flop [dict get $cells flop]
  eco2_attach [$flop findITerm D] $next
  eco2_attach [$flop findITerm QN] $enable_n

  set load [dict get $signals decide_load]
  set old [eco2_attach $load $center_valid_n]
  set ao [dict get $cells ao]
  eco2_attach [$ao findITerm A1] $old
  eco2_attach [$ao findITerm A2] $old
  eco2_attach [$ao findITerm B1] $enable_n
  eco2_attach [$ao findITerm B2] $enable_n
  eco2_attach [$ao findITerm Y] $center_valid_n

  return [list $reg_we $strobe_n $next $enable_n $center_valid_n $old \
            [dict get $signals reg_we_n] [dict get $signals decode] [dict get $signals reset]]
}
