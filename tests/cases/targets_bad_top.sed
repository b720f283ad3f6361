/^ *- u_slice_1 lcu_slice /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 195000 )/
/^ *- arr_drain_data\[0\] /,/;/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 260000 )/
/^END DESIGN/i\
BLOCKAGES 1 ;\
    - PLACEMENT RECT ( 336000 280000 ) ( 342900 290000 ) ;\
END BLOCKAGES
