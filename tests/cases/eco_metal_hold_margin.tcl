# A hold margin above the partition trial's new flop inputs, so that the ECO must take spare
# delay cells.
set eco_hold_margin 40
