# A hold margin above the routed partition's worst hold slack, so that the ECO must pad endpoints.
set hold_margin 14
