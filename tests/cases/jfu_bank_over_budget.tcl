# Budgets that the placed partition cannot meet.
set cell_budget 10000
set slvt_limit 0.0
