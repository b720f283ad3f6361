/^ *- u_slice_1 lcu_slice /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 195000 )/
/^ *- arr_drain_data\[0\] /,/;/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 260000 )/
