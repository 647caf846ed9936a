# mutants of the monitor's timeout in the patched RTL: NAME | FILE | TEXT | REPLACEMENT
bound_early | build/b1/rtl/mse_mon.sv | silence == 8'd255 | silence == 8'd254
take_ignored | build/b1/rtl/mse_mon.sv | enable && !skip && !take && silence | enable && !skip && silence
no_advance | build/b1/rtl/mse_mon.sv | end else if (timeout) begin | end else if (1'b0) begin
count_not_restarted | build/b1/rtl/mse_mon.sv | else if (skip || take || timeout) | else if (skip || timeout)
sum_kept | build/b1/rtl/mse_mon.sv | if (store || skip || timeout) begin | if (store || skip) begin
