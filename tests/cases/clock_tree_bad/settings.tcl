# clock tree
set clock_insertion_delay 300
set cts_max_skew 30
