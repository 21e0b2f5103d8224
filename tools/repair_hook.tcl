# laypnr's hold repair keeps slack in hand at ends that already meet the
# margin, and on the extracted routed database that padding took 1,628
# cells for 80 ends under the margin. Only ends under the margin are mended.
set hold_repair_options [list -hold_missed_only]
