# Hold is repaired only at the ends that miss it, which are aimed the ECO's margin past 0; ends that meet it get no
# padding, since that took setup from the fill inputs (run X4).
repair_timing -hold -hold_margin 0 -hold_missed_only -hold_beyond $eco_hold_margin
