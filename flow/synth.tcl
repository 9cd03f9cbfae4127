# Flat synthesis of Pompano-RSZ at the SG13G2 slow corner
yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/pompano_rsz
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
file mkdir $build/objects $build/reports

# Cells and SRAM as black boxes
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_lib

# RTL, package first
set file_list [open flow/rtl_files.txt]
set rtl_files [split [string trim [read $file_list]]]
close $file_list
read_slang -j 4 --ignore-assertions --top pompano_rsz -G LANES=$::env(LANES) {*}$rtl_files
hierarchy -check -top pompano_rsz

# Generic synthesis
synth -top pompano_rsz -flatten -noabc

# Register names
# Flops are named after their own register here, because the first purge
# gives a net the name of any one of the ports it passes through.
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Flops
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay
# This script maps for the delay target and then recovers area, and on SG13G2
# it gives faster paths than ABC's default delay script. A last timing pass
# without wire loads prints ABC's delay estimate and its critical path.
#
# ABC holds every output of one run to a single required time: the target, or
# its own worst arrival where it cannot meet the target, and it recovers area on
# every other path up to that time. Mapped in one run, the whole design could
# not meet the target, ABC's estimate of its worst path was 8.9 ns, and every
# other path was recovered up to that: the lane accumulator's 16-bit sums came
# out as ripple-carry chains of about 30 gates, 4.5 ns of logic at placement and
# 6.3 ns at sign-off, where the pre-release build missed setup by 0.065 ns. So the logic cones of the registers of the five lane
# units with the longest paths (accumulator, both interpolators, normalizer and
# packer, whose count paths then had 6.3 ns of logic at placement) are mapped
# first, one unit to a run, each to its own required time, and the rest of the
# design after them. The target of the unit runs is the register-to-register
# budget at slow less its overheads: 7,500 ps less 230 of uncertainty, about 600
# of clock-to-output, 370 of setup and 500 of launch and capture offsets at the
# tree, divided by the 5% derate, and by 1.4 for wires, which added 40% to the
# accumulator's logic delay between placement and sign-off: about 4,000 ps.
set constraints $build/objects/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
set unit_target 4000
proc abc_delay {log} {
  if {![regexp {.*Delay = *([0-9.]+) ps} $log -> delay]} {
    error "ABC printed no delay estimate"
  }
  return $delay
}
set abc_delays {}
foreach unit {u_vaccum u_vinterp u_hinterp u_normalize u_pack} {
  # Gates in the input cones of the unit's registers, up to registers, clock gates and SRAMs
  select -set cone c:*.${unit}.* t:sg13g2_dfrbpq_1 %i %ci1:-\[CLK,RESET_B\] \
    %ci*:-sg13g2_dfrbpq_1,sg13g2_slgcp_1,$sram t:\$_* %i
  if {[llength [split [string trim [tee -q -s result.string select -list @cone]] "\n"]] < 100} {
    error "the logic cone of $unit has fewer than 100 gates"
  }
  set log [tee -s result.string abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args \
    -constr $constraints -D $unit_target @cone]
  lappend abc_delays $unit [abc_delay $log]
}
set abc_log [tee -s result.string abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraints -D 7500]
lappend abc_delays rest [abc_delay $abc_log]
splitnets
opt_clean -purge

# Cell counts and areas for the reports
proc count_cells {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list {*}$pattern]] "\n"]]
}
proc cell_area {pattern} {
  global stdcell_lib sram_lib
  set stat [tee -q -s result.string stat -liberty $stdcell_lib -liberty $sram_lib {*}$pattern]
  if {![regexp {Chip area for module[^:]*: +([0-9.]+)} $stat -> area]} {
    return 0.0
  }
  return $area
}
tee -o $build/reports/synth_stat_buffered.txt stat -liberty $stdcell_lib -liberty $sram_lib
set buffered_cells [count_cells t:*]
set buffered_area [cell_area t:*]

# ABC buffers
# Placement buffers against real wire loads, so the buffers that ABC sized
# against its fixed load are taken out here.
set unbuffer_map $build/objects/unbuffer.v
set handle [open $unbuffer_map w]
foreach size {1 2 4 8 16} {
  puts $handle "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $handle
techmap -map $unbuffer_map t:sg13g2_buf_*
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Reports
tee -o $build/reports/synth_stat.txt stat -liberty $stdcell_lib -liberty $sram_lib
set rows [list \
  "total, with ABC buffers" $buffered_cells $buffered_area \
  "total" [count_cells t:*] [cell_area t:*] \
  "standard cells" [count_cells {t:sg13g2_*}] [cell_area {t:sg13g2_*}] \
  "flops" [count_cells {t:sg13g2_dfrbp* t:sg13g2_sdf*}] [cell_area {t:sg13g2_dfrbp* t:sg13g2_sdf*}] \
  "clock gates" [count_cells t:sg13g2_slgcp_1] [cell_area t:sg13g2_slgcp_1] \
  "macros" [count_cells t:RM_IHPSG13_*] [cell_area t:RM_IHPSG13_*] \
  "buffers" [count_cells t:sg13g2_buf_*] [cell_area t:sg13g2_buf_*] \
  "ties" [count_cells {t:sg13g2_tiehi t:sg13g2_tielo}] [cell_area {t:sg13g2_tiehi t:sg13g2_tielo}]]
set report [open $build/reports/synth_area.txt w]
puts $report [format "%-26s %8s %12s" item cells area_um2]
foreach {item cells area} $rows {
  puts $report [format "%-26s %8d %12.1f" $item $cells $area]
}
foreach {run delay} $abc_delays {
  puts $report [format "ABC delay estimate, %s: %.0f ps" $run $delay]
}
close $report
