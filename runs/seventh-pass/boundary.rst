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
``cm_in_info``     512   139 to 140 (driver BUFx4_ASAP7_75t_L)  0           83.7       69.3       64.8       5.2        +5.2    PASS    ``u_port6/cm_in_info[46]`` (min, FF)
``cm_in_valid``    64    128 to 129 (driver BUFx4_ASAP7_75t_L)  0           74.1       50.7       43.3       5.7        +5.7    PASS    ``u_port0/cm_in_valid[0]`` (min, FF)
``core_clk``       8     28 (driver BUFx4_ASAP7_75t_L)          0           15.1       11.3       10.3       8.4        +5.3    PASS    ``u_port0/core_clk`` (max, FF)
``core_clk_tx``    32    29 to 29 (driver BUFx4_ASAP7_75t_L)    0           23.7       18.4       16.6       8.9        -0.9    FAIL    ``u_port4/core_clk_tx[1]`` (max, FF)
``core_rst_n``     8     75 (driver BUFx4_ASAP7_75t_L)          0           36.8       25.3       19.6       5.7        +5.7    PASS    ``u_port0/core_rst_n`` (min, FF)
``dq_in_desc``     64    128 to 129 (driver BUFx4_ASAP7_75t_L)  0           76.2       57.6       52.1       7.5        +7.5    PASS    ``u_port3/dq_in_desc[2]`` (min, FF)
``dq_in_sync``     64    129 to 129 (driver BUFx4_ASAP7_75t_L)  0           86.0       56.6       45.9       6.2        +6.2    PASS    ``u_port7/dq_in_sync[7]`` (min, FF)
``dq_in_valid``    64    129 to 129 (driver BUFx4_ASAP7_75t_L)  0           85.1       59.3       47.6       5.9        +5.9    PASS    ``u_port5/dq_in_valid[7]`` (min, FF)
``dq_in_words``    320   129 to 130 (driver BUFx4_ASAP7_75t_L)  0           85.7       68.4       60.5       6.4        +6.4    PASS    ``u_port0/dq_in_words[12]`` (min, FF)
``fm_enable``      8     74 (driver BUFx4_ASAP7_75t_L)          0           28.9       20.4       16.2       8.2        +8.2    PASS    ``u_port5/fm_enable`` (min, FF)
``lk_busy``        64    96 to 97 (driver BUFx4_ASAP7_75t_L)    0           66.0       44.3       34.9       8.0        +8.0    PASS    ``u_port5/lk_busy[2]`` (min, FF)
``lk_deny``        8     96 (driver BUFx4_ASAP7_75t_L)          0           45.4       32.6       26.3       8.7        +8.7    PASS    ``u_port1/lk_deny`` (min, FF)
``lk_grant``       8     96 (driver BUFx4_ASAP7_75t_L)          0           58.4       39.5       30.1       7.1        +7.1    PASS    ``u_port1/lk_grant`` (min, FF)
``port_id``        24    13 to 13 (driver BUFx4_ASAP7_75t_L)    0           1.0        1.0        1.0        0.4        +0.4    PASS    ``u_port4/port_id[2]`` (min, SS)
``ring_clk``       8     29 (driver BUFx4_ASAP7_75t_L)          0           16.5       12.5       11.6       9.9        +4.0    PASS    ``u_port4/ring_clk`` (max, FF)
``ring_in_data``   64    139 to 140 (driver BUFx4_ASAP7_75t_L)  0           54.3       48.0       45.1       5.9        +5.9    PASS    ``u_port3/ring_in_data[0]`` (min, FF)
``ring_in_valid``  8     139 (driver BUFx4_ASAP7_75t_L)         0           46.9       33.5       28.6       6.4        +6.4    PASS    ``u_port6/ring_in_valid`` (min, FF)
``ring_rst_n``     8     74 (driver BUFx4_ASAP7_75t_L)          0           29.0       19.8       15.3       8.4        +8.4    PASS    ``u_port1/ring_rst_n`` (min, FF)
``rx_clk``         32    27 to 27 (driver BUFx4_ASAP7_75t_L)    0           17.0       11.9       9.4        8.3        +5.3    PASS    ``u_port0/rx_clk[1]`` (max, FF)
``rx_ctl``         32    23 to 23 (driver BUFx4_ASAP7_75t_L)    0           13.7       9.0        6.9        6.3        +5.2    PASS    ``u_port1/rx_ctl[3]`` (max, FF)
``rx_data``        512   22 to 23 (driver BUFx4_ASAP7_75t_L)    0           13.4       8.8        6.7        6.1        +5.1    PASS    ``u_port0/rx_data[49]`` (max, FF)
``scan_in``        32    139 to 145 (driver BUFx4_ASAP7_75t_L)  0           42.5       31.7       26.7       5.3        +5.3    PASS    ``u_port0/scan_in[1]`` (min, FF)
``test_clk``       8     29 (driver BUFx4_ASAP7_75t_L)          0           16.5       12.5       11.6       9.5        +4.1    PASS    ``u_port2/test_clk`` (max, FF)
``xr_data``        4096  172 to 174 (driver BUFx4_ASAP7_75t_L)  0           138.6      92.7       78.6       4.7        +4.7    PASS    ``u_port2/xr_data[375]`` (min, FF)
=================  ====  =====================================  ==========  =========  =========  =========  =========  ======  ======  =====================================

Output loads
------------

Figures in fF. Each load is the total capacitance of the pin's net at the top, the top's own port loads included, less the partition pin's own capacitance, which stands for the partition's side of the net that its own parasitics already carry.

==================  ====  ==========  ==========  =========  =========  =========  =========  ======  ======  ======================================
Class               Pins  Budget max  Budget min  Max at SS  Max at TT  Max at FF  Least min  Margin  Status  Worst pin
==================  ====  ==========  ==========  =========  =========  =========  =========  ======  ======  ======================================
``cm_out_info``     64    16          0           10.40      10.49      10.62      0.78       +0.78   PASS    ``u_port7/cm_out_info[1]`` (min, SS)
``cm_out_valid``    64    20          0           15.71      15.76      15.82      0.76       +0.76   PASS    ``u_port3/cm_out_valid[1]`` (min, SS)
``dq_out_desc``     8     16          0           8.35       8.41       8.50       1.25       +1.25   PASS    ``u_port4/dq_out_desc`` (min, SS)
``dq_out_sync``     64    16          0           11.39      11.42      11.46      0.89       +0.89   PASS    ``u_port3/dq_out_sync[3]`` (min, SS)
``dq_out_valid``    64    16          0           9.67       9.73       9.81       0.71       +0.71   PASS    ``u_port2/dq_out_valid[3]`` (min, SS)
``dq_out_words``    40    16          0           6.94       7.03       7.17       0.63       +0.63   PASS    ``u_port3/dq_out_words[1]`` (min, SS)
``fm_error``        8     10          0           1.44       1.52       1.65       0.53       +0.53   PASS    ``u_port7/fm_error`` (min, SS)
``fm_link_up``      8     10          0           6.06       6.24       6.52       0.54       +0.54   PASS    ``u_port6/fm_link_up`` (min, SS)
``lk_rel_input``    24    12          0           9.23       9.26       9.32       0.97       +0.97   PASS    ``u_port4/lk_rel_input[1]`` (min, SS)
``lk_rel_valid``    8     12          0           7.62       7.65       7.69       1.14       +1.14   PASS    ``u_port3/lk_rel_valid`` (min, SS)
``lk_req_input``    24    14          0           9.02       9.04       9.09       1.12       +1.12   PASS    ``u_port1/lk_req_input[1]`` (min, SS)
``lk_req_valid``    8     14          0           8.94       8.97       9.01       3.70       +3.70   PASS    ``u_port4/lk_req_valid`` (min, SS)
``ring_out_data``   64    12          0           6.35       6.47       6.73       0.54       +0.54   PASS    ``u_port4/ring_out_data[1]`` (min, SS)
``ring_out_valid``  8     12          0           7.32       7.48       7.74       1.07       +1.07   PASS    ``u_port3/ring_out_valid`` (min, SS)
``scan_out``        32    18          0           7.82       7.99       8.24       0.59       +0.59   PASS    ``u_port2/scan_out[1]`` (min, SS)
``tx_clk``          32    12          0           10.21      10.21      10.21      10.14      +1.79   PASS    ``u_port0/tx_clk[1]`` (max, SS)
``tx_ctl``          32    12          0           10.21      10.21      10.21      10.14      +1.79   PASS    ``u_port5/tx_ctl[3]`` (max, SS)
``tx_data``         512   12          0           10.21      10.21      10.21      10.14      +1.79   PASS    ``u_port0/tx_data[9]`` (max, SS)
``xr_addr``         56    14          0           9.08       9.11       9.15       1.49       +1.49   PASS    ``u_port7/xr_addr[6]`` (min, SS)
``xr_en``           64    16          0           9.47       9.53       9.61       1.61       +1.61   PASS    ``u_port6/xr_en[3]`` (min, SS)
``xw_addr``         56    14          0           7.83       7.86       7.92       2.13       +2.13   PASS    ``u_port5/xw_addr[6]`` (min, SS)
``xw_data``         512   16          0           12.84      12.87      12.91      0.89       +0.89   PASS    ``u_port5/xw_data[8]`` (min, SS)
``xw_en``           64    12          0           11.12      11.15      11.20      0.92       +0.80   PASS    ``u_port1/xw_en[0]`` (max, FF)
==================  ====  ==========  ==========  =========  =========  =========  =========  ======  ======  ======================================

Ports not judged
----------------

=============  ==================================================
Port           Reason
=============  ==================================================
``scan_en``    held by case analysis in func and shift, no budget
``test_mode``  held by case analysis in func and shift, no budget
=============  ==================================================
