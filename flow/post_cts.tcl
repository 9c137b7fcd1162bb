# Port budgets behind the clock tree

# Read the constraints again with the tree in place, so that each port delay
# counts from the clock's mean arrival at the registers, and then repair.
# Before this, every input looked like a hold miss by the tree's insertion
# delay and got a chain of hold buffers.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Free scan_en in the flow, which times func mode alone. Held at 0 it switched
# off the scan inputs' hold checks and the slew of its own tree, and sign-off
# then found shift-mode hold and SE slew misses. Its paths carry no func data.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Delay each scan input on its way to the head of its chain, in this level or
# in a band. The constraints cut the scan inputs in func mode, so the flow
# gives them no hold repair, and in shift mode they missed hold by up to 25 ps
# at FF. Three buffers gave about 40 ps there, which left a chain head clocked
# 35 ps after the port registers 4.5 ps short (run r4). Five give about 60 ps,
# and the shift paths have over 4 ns of setup slack.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if { ![string match "scan_in*" [$port getName]] } {
    continue
  }
  set net [$port getNet]
  for {set stage 0} {$stage < 5} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name scan_in_delay]
    set_dont_touch $buffer
  }
}

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
