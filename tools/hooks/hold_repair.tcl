# Hold repair options of laypnr

# Repair only the ends that miss the hold margin
# laypnr otherwise also pads ends that already meet it. At the top that turned
# 282 ends under the margin into 1,430 hold buffers, against 221 with this.
lappend hold_repair_options -hold_missed_only
