# ==========================================================================
# cell_account.tcl
# Cells and connections of one stage database
# ==========================================================================

set database $::env(CELL_ACCOUNT_DB)
set dump_path $::env(CELL_ACCOUNT_DUMP)

if {![file readable $database]} {
  error "cell account: no database $database"
}
if {[catch {read_db $database} message]} {
  error "cell account: cannot read $database ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell account: $database holds no design"
}

# The dump is written under a temporary name, so that a session that stops
# early leaves no dump behind.
file delete -force $dump_path
set dump [open $dump_path.part w]
puts $dump "design\t[$block getName]\t$database"

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $dump "clock\t[$net getName]"
  }
}

# --------------------------------------------------------------------------
# Cells and their signal pins
# --------------------------------------------------------------------------
# Fill, decap and tap cells are dropped by their master's class before any
# pin is read, since they make up most of a finished top.
set left_out {}
set dropped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $left_out $master_name]} {
    dict set left_out $master_name [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}]
  }
  if {[dict get $left_out $master_name]} {
    incr dropped
    continue
  }

  if {[$master isBlock]} {
    set role block
  } elseif {[$master isSequential]} {
    set role register
  } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    set role tie
  } else {
    set role logic
  }
  puts $dump "cell\t[$inst getName]\t$master_name\t$role\t[$inst getSourceType]"
  incr kept

  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $dump "pin\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$iterm getSigType]\t[$net getName]"
    }
  }
}

puts $dump "end\t$kept\t$dropped"
close $dump
file rename -force $dump_path.part $dump_path
puts "cell account: $kept cells of [$block getName] from $database, $dropped fill, decap and tap cells left out"
