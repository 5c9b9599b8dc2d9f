Partition boundary budgets
==========================

Slews and net loads at the pins of u_port0 to u_port7 in the top netlist build/signoff/xbar/layout/final.v, timed in func and shift at SS and TT and FF with the parasitics of build/signoff/xbar/parasitics/FF.spef and build/signoff/xbar/parasitics/SS.spef and build/signoff/xbar/parasitics/TT.spef, against the budgets of constraints/port.func.sdc and constraints/port.shift.sdc.
Each port takes the smallest -max and the largest -min budget of these files. The margin is the least of the budget less the worst maximum and the least minimum less the -min budget, over every copy and corner, and the last column gives the pin, side and corner that set it.

Input transitions
-----------------

Figures in ps. Each class is read in the sessions of the modes that budget it.

=================  ====  =====================================  ==========  =========  =========  =========  =========  ======  ======  =====================================
Class              Pins  Budget max                             Budget min  Max at SS  Max at TT  Max at FF  Least min  Margin  Status  Worst pin
=================  ====  =====================================  ==========  =========  =========  =========  =========  ======  ======  =====================================
``cm_in_info``     512   139 to 140 (driver BUFx4_ASAP7_75t_L)  0           104.5      77.8       67.5       6.1        +6.1    PASS    ``u_port1/cm_in_info[24]`` (min, FF)
``cm_in_valid``    64    128 to 129 (driver BUFx4_ASAP7_75t_L)  0           91.1       66.9       55.6       6.7        +6.7    PASS    ``u_port0/cm_in_valid[3]`` (min, FF)
``core_clk``       8     28 (driver BUFx4_ASAP7_75t_L)          0           15.1       11.3       10.3       8.3        +5.3    PASS    ``u_port6/core_clk`` (max, FF)
``core_clk_tx``    32    29 to 29 (driver BUFx4_ASAP7_75t_L)    0           21.0       16.3       14.9       8.8        +0.9    PASS    ``u_port6/core_clk_tx[1]`` (max, FF)
``core_rst_n``     8     75 (driver BUFx4_ASAP7_75t_L)          0           31.8       23.0       18.8       6.3        +6.3    PASS    ``u_port3/core_rst_n`` (min, FF)
``dq_in_desc``     64    129 to 129 (driver BUFx4_ASAP7_75t_L)  0           89.2       70.2       61.3       6.3        +6.3    PASS    ``u_port4/dq_in_desc[5]`` (min, FF)
``dq_in_sync``     64    129 to 129 (driver BUFx4_ASAP7_75t_L)  0           92.4       70.3       60.1       6.7        +6.7    PASS    ``u_port2/dq_in_sync[1]`` (min, FF)
``dq_in_valid``    64    129 to 129 (driver BUFx4_ASAP7_75t_L)  0           92.5       68.9       57.9       6.3        +6.3    PASS    ``u_port3/dq_in_valid[0]`` (min, FF)
``dq_in_words``    320   129 to 130 (driver BUFx4_ASAP7_75t_L)  0           94.9       71.0       62.9       6.0        +6.0    PASS    ``u_port1/dq_in_words[10]`` (min, FF)
``fm_enable``      8     74 (driver BUFx4_ASAP7_75t_L)          0           31.6       26.3       24.0       5.0        +5.0    PASS    ``u_port0/fm_enable`` (min, FF)
``lk_busy``        64    96 to 97 (driver BUFx4_ASAP7_75t_L)    0           66.4       44.8       39.5       5.6        +5.6    PASS    ``u_port3/lk_busy[3]`` (min, FF)
``lk_deny``        8     97 (driver BUFx4_ASAP7_75t_L)          0           73.2       48.1       35.4       10.5       +10.5   PASS    ``u_port1/lk_deny`` (min, FF)
``lk_grant``       8     97 (driver BUFx4_ASAP7_75t_L)          0           58.4       39.8       32.2       7.1        +7.1    PASS    ``u_port5/lk_grant`` (min, FF)
``port_id``        24    13 to 13 (driver BUFx4_ASAP7_75t_L)    0           1.2        1.3        1.3        0.4        +0.4    PASS    ``u_port0/port_id[2]`` (min, SS)
``ring_clk``       8     28 (driver BUFx4_ASAP7_75t_L)          0           16.3       12.3       11.4       9.9        +4.2    PASS    ``u_port6/ring_clk`` (max, FF)
``ring_in_data``   64    139 to 140 (driver BUFx4_ASAP7_75t_L)  0           59.1       53.6       51.5       5.4        +5.4    PASS    ``u_port2/ring_in_data[2]`` (min, FF)
``ring_in_valid``  8     139 (driver BUFx4_ASAP7_75t_L)         0           44.9       39.9       37.7       5.3        +5.3    PASS    ``u_port5/ring_in_valid`` (min, FF)
``ring_rst_n``     8     75 (driver BUFx4_ASAP7_75t_L)          0           33.2       27.1       24.7       7.2        +7.2    PASS    ``u_port3/ring_rst_n`` (min, FF)
``rx_clk``         32    27 to 27 (driver BUFx4_ASAP7_75t_L)    0           17.1       12.0       9.4        8.4        +5.3    PASS    ``u_port6/rx_clk[1]`` (max, FF)
``rx_ctl``         32    23 to 23 (driver BUFx4_ASAP7_75t_L)    0           13.6       8.9        6.8        6.2        +5.1    PASS    ``u_port0/rx_ctl[0]`` (max, FF)
``rx_data``        512   22 to 23 (driver BUFx4_ASAP7_75t_L)    0           13.4       8.7        6.7        6.0        +5.1    PASS    ``u_port6/rx_data[61]`` (max, FF)
``scan_in``        32    139 to 151 (driver BUFx4_ASAP7_75t_L)  0           48.7       32.6       28.3       6.7        +6.7    PASS    ``u_port0/scan_in[0]`` (min, FF)
``test_clk``       8     29 (driver BUFx4_ASAP7_75t_L)          0           16.5       12.5       11.5       10.0       +4.1    PASS    ``u_port0/test_clk`` (max, FF)
``xr_data``        4096  172 to 175 (driver BUFx4_ASAP7_75t_L)  0           152.0      104.2      85.0       5.7        +5.7    PASS    ``u_port1/xr_data[402]`` (min, FF)
=================  ====  =====================================  ==========  =========  =========  =========  =========  ======  ======  =====================================

Output loads
------------

Figures in fF. Each load is the total capacitance of the pin's net at the top, the top's own port loads included, less the partition pin's own capacitance, which stands for the partition's side of the net that its own parasitics already carry.

==================  ====  ==========  ==========  =========  =========  =========  =========  ======  ======  ======================================
Class               Pins  Budget max  Budget min  Max at SS  Max at TT  Max at FF  Least min  Margin  Status  Worst pin
==================  ====  ==========  ==========  =========  =========  =========  =========  ======  ======  ======================================
``cm_out_info``     64    16          0           12.59      12.66      12.77      0.68       +0.68   PASS    ``u_port3/cm_out_info[4]`` (min, SS)
``cm_out_valid``    64    20          0           18.32      18.35      18.39      0.94       +0.94   PASS    ``u_port4/cm_out_valid[1]`` (min, SS)
``dq_out_desc``     8     16          0           10.87      10.90      10.95      2.00       +2.00   PASS    ``u_port4/dq_out_desc`` (min, SS)
``dq_out_sync``     64    16          0           10.62      10.66      10.72      1.39       +1.39   PASS    ``u_port6/dq_out_sync[2]`` (min, SS)
``dq_out_valid``    64    16          0           11.08      11.12      11.19      1.31       +1.31   PASS    ``u_port0/dq_out_valid[6]`` (min, SS)
``dq_out_words``    40    16          0           13.70      13.74      13.81      1.62       +1.62   PASS    ``u_port4/dq_out_words[1]`` (min, SS)
``fm_error``        8     10          0           2.89       2.92       2.96       0.50       +0.50   PASS    ``u_port4/fm_error`` (min, SS)
``fm_link_up``      8     10          0           6.79       6.82       6.87       3.10       +3.10   PASS    ``u_port3/fm_link_up`` (min, SS)
``lk_rel_input``    24    12          0           8.60       8.65       8.71       1.59       +1.59   PASS    ``u_port4/lk_rel_input[0]`` (min, SS)
``lk_rel_valid``    8     12          0           5.76       5.80       5.86       1.90       +1.90   PASS    ``u_port0/lk_rel_valid`` (min, SS)
``lk_req_input``    24    14          0           9.40       9.44       9.50       1.16       +1.16   PASS    ``u_port4/lk_req_input[0]`` (min, SS)
``lk_req_valid``    8     14          0           8.83       8.87       8.93       2.09       +2.09   PASS    ``u_port0/lk_req_valid`` (min, SS)
``ring_out_data``   64    12          0           9.25       9.42       9.67       0.91       +0.91   PASS    ``u_port1/ring_out_data[6]`` (min, SS)
``ring_out_valid``  8     12          0           7.51       7.55       7.61       1.01       +1.01   PASS    ``u_port1/ring_out_valid`` (min, SS)
``scan_out``        32    18          0           9.81       9.83       9.88       0.51       +0.51   PASS    ``u_port4/scan_out[1]`` (min, SS)
``tx_clk``          32    12          0           10.19      10.19      10.19      10.14      +1.81   PASS    ``u_port0/tx_clk[1]`` (max, SS)
``tx_ctl``          32    12          0           10.21      10.21      10.21      10.14      +1.79   PASS    ``u_port0/tx_ctl[0]`` (max, SS)
``tx_data``         512   12          0           10.20      10.20      10.20      10.14      +1.80   PASS    ``u_port2/tx_data[3]`` (max, SS)
``xr_addr``         56    14          0           5.78       5.82       5.88       0.74       +0.74   PASS    ``u_port3/xr_addr[1]`` (min, SS)
``xr_en``           64    16          0           14.67      14.73      14.82      0.64       +0.64   PASS    ``u_port3/xr_en[3]`` (min, SS)
``xw_addr``         56    14          0           11.57      11.66      11.80      1.20       +1.20   PASS    ``u_port4/xw_addr[5]`` (min, SS)
``xw_data``         512   16          0           14.77      14.86      14.99      0.64       +0.64   PASS    ``u_port1/xw_data[29]`` (min, SS)
``xw_en``           64    12          0           8.83       8.87       8.93       1.00       +1.00   PASS    ``u_port0/xw_en[7]`` (min, SS)
==================  ====  ==========  ==========  =========  =========  =========  =========  ======  ======  ======================================

Ports not judged
----------------

=============  ==================================================
Port           Reason
=============  ==================================================
``scan_en``    held by case analysis in func and shift, no budget
``test_mode``  held by case analysis in func and shift, no budget
=============  ==================================================
