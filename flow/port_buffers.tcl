# Port buffers

# Give every port a buffer of its own and keep it
# Timing repair removes port buffers and rebuilds the logic behind reset-forced
# outputs, which leaves ports meeting logic directly. Each port buffer is
# therefore marked do-not-touch here, and a missing one is inserted.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set kept 0
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk scan_en}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }

  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {$input && [llength $loads] == 1} {
    set single [[lindex $loads 0] getInst]
  } elseif {!$input && $driver ne "" && [llength $loads] == 0} {
    set single [$driver getInst]
  } else {
    set single ""
  }

  # Keep a buffer that already stands alone at the port, moved to the pin
  # Left where placement put it, an output buffer can sit 200 um from its pin,
  # and the block's timing model then leaves out that wire.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {$single ne "" && [regexp {^BUF} [[$single getMaster] getName]]} {
    $single setLocation [$pin_box xMin] [$pin_box yMin]
    $single setDoNotTouch 1
    incr kept
    continue
  }

  # Move the logic to a new net behind a new buffer
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
  set moved [expr {$input ? $loads : [concat [list $driver] $loads]}]
  foreach iterm $moved {
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr inserted
  puts "Port buffers: inserted port_buffer_$name at [$bterm getName]"
}
puts "Port buffers: $kept kept, $inserted inserted"
