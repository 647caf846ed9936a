--- a/tb/vdfe_tb.sv
+++ b/tb/vdfe_tb.sv
@@ -608,6 +608,7 @@
   int latency_high = 0;
   logic [63:0] out_log [PORTS][LOG_DEPTH];
   int out_total [PORTS] = '{default: 0};
+  int out_cycle [PORTS][LOG_DEPTH];
   bit dsp_judge = 1'b0;
   int dsp_reset_edges = 0;
 
@@ -644,6 +645,7 @@
     logic [63:0] expected;
     int index;
     out_log[p][out_total[p] % LOG_DEPTH] = vector;
+    out_cycle[p][out_total[p] % LOG_DEPTH] = dsp_cycle;
     out_total[p]++;
     if (track_latency[p]) begin
       if (flight_head[p] == flight_tail[p]) begin
@@ -2693,6 +2695,616 @@
     dsp_period = periods[0];
   endtask
 
+  // bench streams of the monitor runs, whose residuals follow the cycle in which each vector leaves, so that
+  // windows of the same port at different cycles give different sums
+  bit stream_on [PORTS] = '{default: 1'b0};
+  bit stream_done [PORTS] = '{default: 1'b1};
+  bit stream_hold [PORTS] = '{default: 1'b1};
+  int stream_seed [PORTS] = '{default: 0};
+  bit stream_ramp [PORTS] = '{default: 1'b0};
+  int ramp_base = 0;
+  int ramp_shift = 2;
+
+  // residuals stay within 63 LSB, so slicing alone decides while no set is active
+  function automatic logic [63:0] stream_vector(input int p, input int cycle);
+    logic [63:0] vector;
+    logic [31:0] mix;
+    for (int q = 0; q < 4; q++) begin
+      mix = 32'(cycle * 4 + q) * 32'd2654435761 + 32'(stream_seed[p] * 613 + p * 97);
+      mix = mix ^ (mix >> 15);
+      vector[4 * q +: 4] = mix[10:7];
+      vector[16 + 12 * q +: 12] = 12'(int'(mix[31:16] % 16'd127) - 63);
+    end
+    // a rising ramp gives every window within one period of the ramp its own sum
+    if (stream_ramp[p]) begin
+      for (int q = 0; q < 4; q++)
+        vector[16 + 12 * q +: 12] = 12'(((cycle - ramp_base) >> ramp_shift) & 63);
+    end
+    return vector;
+  endfunction
+
+  task automatic send_stream(input int p);
+    logic [63:0] vector;
+    logic [47:0] data;
+    vector = stream_vector(p, dsp_cycle + LATENCY);
+    for (int q = 0; q < 4; q++)
+      data[12 * q +: 12] = 12'(128 * int'(vector[4 * q +: 4]) - 960) + vector[16 + 12 * q +: 12];
+    drive_symbol(p, 1'b1, data);
+    note_flight(p);
+    plain_expected[p][plain_tail[p] % FLIGHT_DEPTH] = vector;
+    plain_tail[p]++;
+  endtask
+
+  task automatic stream(input int p);
+    while (stream_on[p]) begin
+      if (stream_hold[p])
+        drive_symbol(p, 1'b0, sym_data[p]);
+      else
+        send_stream(p);
+      @(negedge dsp_clk);
+    end
+    drive_symbol(p, 1'b0, sym_data[p]);
+    stream_done[p] = 1'b1;
+  endtask
+
+  task automatic watch_stream(input int p);
+    check_mode[p] = CHECK_PLAIN;
+    plain_head[p] = 0;
+    plain_tail[p] = 0;
+    track_latency[p] = 1'b1;
+    clear_flight(p);
+  endtask
+
+  task automatic start_streams(input logic [7:0] ports);
+    @(negedge dsp_clk);
+    for (int p = 0; p < PORTS; p++) begin
+      if (ports[p]) begin
+        watch_stream(p);
+        stream_hold[p] = 1'b1;
+        stream_on[p] = 1'b1;
+        stream_done[p] = 1'b0;
+        fork
+          automatic int port = p;
+          stream(port);
+        join_none
+      end
+    end
+  endtask
+
+  task automatic stop_stream(input int p);
+    stream_on[p] = 1'b0;
+    while (!stream_done[p])
+      @(negedge dsp_clk);
+  endtask
+
+  task automatic hold_streams(input logic [7:0] ports, input bit hold);
+    for (int p = 0; p < PORTS; p++) begin
+      if (ports[p])
+        stream_hold[p] = hold;
+    end
+  endtask
+
+  // symbols of port p driven by the calling process, the first leaving the top in cycle leave
+  task automatic send_run(input int p, input int leave, input int count);
+    @(negedge dsp_clk);
+    while (dsp_cycle + LATENCY < leave)
+      @(negedge dsp_clk);
+    if (dsp_cycle + LATENCY != leave)
+      fail($sformatf("port %0d: the bench reached cycle %0d too late to send a vector for cycle %0d", p, dsp_cycle, leave));
+    repeat (count) begin
+      send_stream(p);
+      @(negedge dsp_clk);
+    end
+    drive_symbol(p, 1'b0, sym_data[p]);
+  endtask
+
+  function automatic logic [31:0] window_result(input int p, input int q, input int first, input int window_log2);
+    longint sum;
+    int residual;
+    sum = 0;
+    for (int n = 0; n < (1 << window_log2); n++) begin
+      residual = $signed(out_log[p][(first + n) % LOG_DEPTH][16 + 12 * q +: 12]);
+      sum += residual * residual;
+    end
+    return {8'h80, 24'(sum >> window_log2)};
+  endfunction
+
+  function automatic longint window_sum(input int p, input int q, input int first, input int count);
+    longint sum;
+    int residual;
+    sum = 0;
+    for (int n = 0; n < count; n++) begin
+      residual = $signed(out_log[p][(first + n) % LOG_DEPTH][16 + 12 * q +: 12]);
+      sum += residual * residual;
+    end
+    return sum;
+  endfunction
+
+  function automatic int vector_index(input int p, input int cycle);
+    for (int i = out_total[p] - 1; i >= 0 && i >= out_total[p] - LOG_DEPTH; i--) begin
+      if (out_cycle[p][i % LOG_DEPTH] == cycle)
+        return i;
+      if (out_cycle[p][i % LOG_DEPTH] < cycle)
+        return -1;
+    end
+    return -1;
+  endfunction
+
+  // expected monitor results from pair 0 in cycle entry up to cycle stop: a vector is added three cycles after it
+  // leaves, and a pair is left after 256 cycles without one. The pair in progress at stop goes to model_pair.
+  logic [31:0] mse_expect [32] = '{default: '0};
+  int model_pair = 0;
+  int model_timeout = 0;
+
+  task automatic model_monitor(input int entry, input int window_log2, input int stop);
+    int next [PORTS];
+    int pair;
+    int port;
+    int last;
+    int count;
+    int added;
+    int residual;
+    longint sum;
+    bit on_pair;
+    for (int p = 0; p < PORTS; p++)
+      next[p] = (out_total[p] > LOG_DEPTH) ? out_total[p] - LOG_DEPTH : 0;
+    pair = 0;
+    model_pair = -1;
+    while (model_pair < 0) begin
+      port = pair / 4;
+      last = entry - 1;
+      count = 0;
+      sum = 0;
+      while (next[port] < out_total[port] && out_cycle[port][next[port] % LOG_DEPTH] < entry)
+        next[port]++;
+      on_pair = 1'b1;
+      while (on_pair) begin
+        added = (next[port] < out_total[port]) ? out_cycle[port][next[port] % LOG_DEPTH] + 3 : stop + 257;
+        if (added <= last + 256 && added < stop) begin
+          residual = $signed(out_log[port][next[port] % LOG_DEPTH][16 + 12 * (pair % 4) +: 12]);
+          sum += residual * residual;
+          count++;
+          last = added;
+          next[port]++;
+          if (count == (1 << window_log2)) begin
+            mse_expect[pair] = {8'h80, 24'(sum >> window_log2)};
+            entry = added + 1;
+            on_pair = 1'b0;
+          end
+        end else if (last + 256 < stop) begin
+          entry = last + 257;
+          on_pair = 1'b0;
+        end else begin
+          model_pair = pair;
+          model_timeout = last + 256;
+          on_pair = 1'b0;
+        end
+      end
+      if (model_pair < 0) begin
+        pair = (pair + 1) % 32;
+        if (entry >= stop) begin
+          model_pair = pair;
+          model_timeout = entry + 255;
+        end
+      end
+    end
+  endtask
+
+  task automatic compare_mse(input string what);
+    logic [255:0] words;
+    logic [31:0] value;
+    string wrong;
+    wrong = "";
+    for (int block = 0; block < 4; block++) begin
+      read_words(TOP, MSE + 11'(8 * block), 8, words);
+      for (int k = 0; k < 8; k++) begin
+        value = words[32 * k +: 32];
+        mse_seen[8 * block + k] = value;
+        if (value !== mse_expect[8 * block + k]) begin
+          wrong = {wrong, $sformatf(" %0d", 8 * block + k)};
+          $display("  MSE[%0d] reads %08h, expected %08h", 8 * block + k, value, mse_expect[8 * block + k]);
+        end
+      end
+    end
+    if (wrong != "")
+      fail($sformatf("%s: MSE wrong at pairs%s", what, wrong));
+  endtask
+
+  // MSE value that some window of 2^W consecutive vectors of port p, from vector from on, gives for pair q
+  function automatic bit window_found(input int p, input int q, input logic [31:0] value, input int window_log2, input int from);
+    longint sum;
+    int residual;
+    int window;
+    int low;
+    window = 1 << window_log2;
+    low = from;
+    if (out_total[p] - LOG_DEPTH > low)
+      low = out_total[p] - LOG_DEPTH;
+    sum = 0;
+    for (int s = low; s < out_total[p]; s++) begin
+      residual = $signed(out_log[p][s % LOG_DEPTH][16 + 12 * q +: 12]);
+      sum += residual * residual;
+      if (s - low >= window) begin
+        residual = $signed(out_log[p][(s - window) % LOG_DEPTH][16 + 12 * q +: 12]);
+        sum -= residual * residual;
+      end
+      if (s - low + 1 >= window && value === {8'h80, 24'(sum >> window_log2)})
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // restart while no port sends, so that pair 0 takes the first vector of port 0 after the answer and the model
+  // can start from the cycle before the write
+  task automatic restart_held(input logic [31:0] control, output int entry);
+    hold_streams(8'hFF, 1'b1);
+    wait_dsp(LATENCY + 4);
+    entry = dsp_cycle;
+    write_register(TOP, MSE_CTRL, control);
+  endtask
+
+  task automatic release_streams(input logic [7:0] ports, input int entry);
+    @(negedge dsp_clk);
+    if (dsp_cycle + 1 + LATENCY + 3 > entry + 255)
+      fail($sformatf("MSE_CTRL write answered %0d cycles after it was sent, too late to place pair 0", dsp_cycle - entry));
+    hold_streams(ports, 1'b0);
+  endtask
+
+  // the cycle in which a restart took effect, from MSE[0] while port 0 sends in every cycle
+  task automatic find_restart(input int window_log2, input int low, input int high, output int restart);
+    logic [31:0] value;
+    int first;
+    int window;
+    int found;
+    window = 1 << window_log2;
+    read_register(TOP, MSE, value);
+    found = 0;
+    restart = -1;
+    for (int cycle = low; cycle <= high; cycle++) begin
+      first = vector_index(0, cycle);
+      if (first >= 0 && first + window <= out_total[0] && out_cycle[0][(first + window - 1) % LOG_DEPTH] == cycle + window - 1) begin
+        if (window_result(0, 0, first, window_log2) === value) begin
+          found++;
+          restart = cycle - 1;
+        end
+      end
+    end
+    if (found != 1) begin
+      fail($sformatf("MSE[0] reads %08h, which %0d windows of %0d vectors of port 0 from cycles %0d to %0d give", value, found, window, low, high));
+      restart = -1;
+    end
+  endtask
+
+  // a port that runs without symbols, a timeout against the first vector of a pair, and writes that meet a timeout
+  task automatic run_silent_port();
+    int entry;
+    int base;
+    int first;
+    int on_pair;
+    int mark;
+    int push;
+    int restart;
+    int previous;
+    int predicted;
+    int window_log2;
+    int timeout_cycle;
+    longint dropped;
+    bit met;
+    logic [31:0] kept [32];
+    logic [31:0] other;
+    int offsets [3] = '{0, -1, 1};
+    logic [31:0] controls [3] = '{32'h0000_0105, 32'h0000_0104, 32'h0000_0105};
+    begin_run(40000);
+    start_streams(8'hFF);
+
+    // a first round with every port sending
+    restart_held(32'h0000_0104, entry);
+    release_streams(8'hFF, entry);
+    while (dsp_cycle < entry + 32 * 19 + 100)
+      @(negedge dsp_clk);
+    hold_streams(8'hFF, 1'b1);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 4, dsp_cycle);
+    compare_mse("first round");
+
+    // port 3 runs without symbols, its pairs keep their results and the others get new ones
+    kept = mse_expect;
+    for (int p = 0; p < PORTS; p++)
+      stream_seed[p] = 1;
+    restart_held(32'h0000_0104, entry);
+    release_streams(8'hF7, entry);
+    while (dsp_cycle < entry + 28 * 19 + 4 * 256 + 100)
+      @(negedge dsp_clk);
+    hold_streams(8'hFF, 1'b1);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 4, dsp_cycle);
+    for (int i = 0; i < 32; i++) begin
+      if ((i / 4 == 3) != (mse_expect[i] === kept[i]))
+        fail($sformatf("the bench's second round leaves MSE[%0d] at %08h", i, mse_expect[i]));
+    end
+    compare_mse("port 3 without symbols");
+
+    // the first vector of pair 1 in its 253rd cycle is taken, and the count starts again from it
+    stop_stream(0);
+    kept = mse_expect;
+    restart_held(32'h0000_0104, entry);
+    base = out_total[0];
+    first = dsp_cycle + LATENCY + 2;
+    if (first + 3 > entry + 255)
+      fail($sformatf("MSE_CTRL write answered %0d cycles after it was sent, too late to place pair 0", dsp_cycle - entry));
+    send_run(0, first, 16);
+    on_pair = first + 15 + 4;
+    send_run(0, on_pair + 252, 1);
+    send_run(0, on_pair + 255 + 253, 15);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 4, dsp_cycle);
+    if (mse_expect[1] !== window_result(0, 1, base + 16, 4) || mse_expect[1] === kept[1])
+      fail("the bench's vectors cannot tell a vector taken in the 256th cycle on a pair from a timeout");
+    compare_mse("a first vector in the 253rd cycle on pair 1");
+
+    // one cycle later it is dropped with the pair, and pair 2 starts in the cycle after the timeout
+    kept = mse_expect;
+    restart_held(32'h0000_0104, entry);
+    base = out_total[0];
+    first = dsp_cycle + LATENCY + 2;
+    send_run(0, first, 16);
+    on_pair = first + 15 + 4;
+    send_run(0, on_pair + 253, 38);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 4, dsp_cycle);
+    other = window_result(0, 1, base + 16, 4);
+    if (mse_expect[1] !== kept[1] || mse_expect[2] !== window_result(0, 2, base + 19, 4) || other === kept[1] || window_result(0, 2, base + 35, 4) === mse_expect[2])
+      fail("the bench's vectors cannot tell a timeout from a vector taken in the 257th cycle on a pair");
+    compare_mse("a first vector in the 254th cycle on pair 1");
+
+    // port 0 falls silent with half of pair 1's window added, so the timeout drops a partial sum, and it then sends
+    // again from the 254th cycle after the last vector added
+    kept = mse_expect;
+    restart_held(32'h0000_0104, entry);
+    base = out_total[0];
+    first = dsp_cycle + LATENCY + 2;
+    send_run(0, first, 16);
+    on_pair = first + 15 + 4;
+    send_run(0, on_pair + 20, 8);
+    timeout_cycle = on_pair + 20 + 7 + 3 + 256;
+    send_run(0, timeout_cycle - 2, 38);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 4, dsp_cycle);
+    if (mse_expect[1] !== kept[1] || mse_expect[2] !== window_result(0, 2, base + 27, 4) || mse_expect[3] !== window_result(0, 3, base + 46, 4))
+      fail("the bench's model does not drop the partial sum of pair 1");
+    dropped = window_sum(0, 1, base + 16, 8);
+    if (mse_expect[2] === {8'h80, 24'((dropped + window_sum(0, 2, base + 27, 16)) >> 4)} || mse_expect[2] === {8'h80, 24'((dropped + window_sum(0, 2, base + 27, 8)) >> 4)})
+      fail("the bench's vectors cannot tell a dropped partial sum from one carried into pair 2");
+    $display("pair 1 timed out with 8 vectors added: MSE[1] %08h kept, MSE[2] %08h, MSE[3] %08h expected", mse_expect[1], mse_expect[2], mse_expect[3]);
+    compare_mse("a timeout with half a window added to pair 1");
+
+    // MSE_CTRL writes that meet the timeout of a silent pair. Port 0 sends in every cycle, so MSE[0] tells the
+    // cycle of each restart. The phase of mgmt_clk to dsp_clk repeats every 1111 management cycles (4000 DSP
+    // cycles), so a write sent that much later takes effect exactly 4000 cycles later, where one vector of port 4
+    // has placed the timeout of pair 18.
+    stop_stream(4);
+    stream_ramp[0] = 1'b1;
+    start_streams(8'h01);
+    hold_streams(8'h01, 1'b0);
+    wait_dsp(40);
+    @(posedge mgmt_clk);
+    #0.1;
+    mark = mgmt_cycle;
+    push = dsp_cycle;
+    ramp_base = push + LATENCY + 1;
+    write_register(TOP, MSE_CTRL, 32'h0000_0104);
+    while (dsp_cycle < push + 260)
+      @(negedge dsp_clk);
+    find_restart(4, push + 1, push + 220, restart);
+    if (restart < 0)
+      return;
+    model_monitor(restart + 1, 4, dsp_cycle);
+    compare_mse("restart with port 0 sending");
+
+    previous = restart;
+    window_log2 = 4;
+    met = 1'b0;
+    for (int trial = 0; trial < 3; trial++) begin
+      predicted = previous + 4000;
+      ramp_base = predicted - 60;
+      kept = mse_expect;
+      send_run(4, predicted - offsets[trial] - 259, 1);
+      do begin
+        @(posedge mgmt_clk);
+        #0.1;
+      end while (mgmt_cycle < mark + 1111 * (trial + 1));
+      if (mgmt_cycle != mark + 1111 * (trial + 1))
+        fail("the bench missed the management cycle of a write");
+      write_register(TOP, MSE_CTRL, controls[trial]);
+      while (dsp_cycle < predicted + 100)
+        @(negedge dsp_clk);
+      find_restart(int'(controls[trial][3:0]), predicted - 59, predicted + 60, restart);
+      if (restart < 0)
+        return;
+      timeout_cycle = out_cycle[4][(out_total[4] - 1) % LOG_DEPTH] + 3 + 256;
+
+      // the write won over the timeout: pair 0 restarts with the new window, pair 18 keeps its result
+      model_monitor(previous + 1, window_log2, restart);
+      if (model_pair != (offsets[trial] > 0 ? 19 : 18) || (offsets[trial] <= 0 && model_timeout != timeout_cycle))
+        fail($sformatf("the bench placed the write on pair %0d, whose timeout falls in cycle %0d", model_pair, model_timeout));
+      $display("MSE_CTRL write in cycle %0d, the timeout of pair 18 in cycle %0d", restart, timeout_cycle);
+      if (restart - timeout_cycle != offsets[trial])
+        fail($sformatf("MSE_CTRL write took effect %0d cycles after the timeout of pair 18, planned %0d", restart - timeout_cycle, offsets[trial]));
+      if (restart == timeout_cycle)
+        met = 1'b1;
+      window_log2 = int'(controls[trial][3:0]);
+      model_monitor(restart + 1, window_log2, dsp_cycle);
+      if (mse_expect[18] !== kept[18] || mse_expect[19] !== kept[19])
+        fail("the bench's model wrote a result for a pair that timed out");
+      compare_mse($sformatf("MSE_CTRL write %0d cycles after a timeout", restart - timeout_cycle));
+      previous = restart;
+    end
+    if (!met)
+      fail("no MSE_CTRL write took effect in the cycle of a timeout");
+
+    for (int p = 0; p < PORTS; p++)
+      stop_stream(p);
+    finish_ports();
+  endtask
+
+  // a read of MSE_CTRL sent by the calling process, which holds the configuration lock
+  task automatic expect_control(input logic [2:0] status, input logic [31:0] value, input string what);
+    response_t response;
+    await_response(response, 200, what);
+    check_response(response, TOP, 1'b0, MSE_CTRL, 1, rx_last_taken_cycle);
+    if (response.header[18:16] !== status)
+      fail($sformatf("%s answered %s, expected %s", what, status_name(response.header[18:16]), status_name(status)));
+    else if (status == STATUS_OK && response.data[31:0] !== value)
+      fail($sformatf("%s reads %08h, expected %08h", what, response.data[31:0], value));
+    expect_silence(40, what);
+  endtask
+
+  // the monitor through a reset of each domain alone, and the first access after each release
+  task automatic run_monitor_resets();
+    int entry;
+    int mark;
+    int from [PORTS];
+    int written;
+    logic [255:0] words;
+    logic [31:0] value;
+    begin_run(30000);
+    start_streams(8'hFF);
+    restart_held(32'h0000_0105, entry);
+    release_streams(8'hFF, entry);
+
+    // management reset in mid-round, with a read offered from the first cycle after the release
+    wait_dsp(400);
+    lock_cfg();
+    @(negedge mgmt_clk);
+    #0.1;
+    mgmt_rst_n = 1'b0;
+    rx_queue.delete();
+    cfg_rx_valid = 1'b0;
+    reset_receiver();
+    tx_forbidden = 1'b1;
+    tx_stall = 1;
+    wait_mgmt(6);
+    #0.1;
+    mgmt_rst_n = 1'b1;
+    tx_stall = 0;
+    build_packet(TOP, 1'b0, MSE_CTRL, 1, '0);
+    push_packet();
+    cfg_rx_valid = 1'b1;
+    cfg_rx_data = rx_queue[0];
+    await_taken();
+    tx_forbidden = 1'b0;
+    expect_control(STATUS_OK, 32'h0000_0105, "first read after a management reset");
+    unlock_cfg();
+
+    // the round goes on as if there had been no reset
+    while (dsp_cycle < entry + 32 * 35 + 100)
+      @(negedge dsp_clk);
+    hold_streams(8'hFF, 1'b1);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 5, dsp_cycle);
+    compare_mse("round across a management reset");
+
+    // DSP reset in mid-traffic, and a read whose CRC word is offered for the sixth mgmt_clk edge after the release.
+    // cfg_rx_ready may be low at that edge, which only delays the word.
+    hold_streams(8'hFF, 1'b0);
+    wait_dsp(300);
+    lock_cfg();
+    @(negedge dsp_clk);
+    dsp_rst_n = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      check_mode[p] = CHECK_OFF;
+      track_latency[p] = 1'b0;
+    end
+    wait_dsp(10);
+    hold_streams(8'hFF, 1'b1);
+    wait_dsp(2);
+    dsp_rst_n = 1'b1;
+    repeat (4)
+      @(posedge mgmt_clk);
+    #0.1;
+    build_packet(TOP, 1'b0, MSE_CTRL, 1, '0);
+    push_packet();
+    await_taken();
+    expect_control(STATUS_OK, 32'h0000_0108, "read offered in the sixth mgmt cycle after a DSP reset");
+    unlock_cfg();
+    for (int i = 0; i < 32; i++)
+      mse_expect[i] = '0;
+    compare_mse("after a DSP reset");
+
+    // results with the reset window of 256 vectors, on ramps slow enough that each window gives its own sum
+    for (int p = 0; p < PORTS; p++) begin
+      watch_stream(p);
+      from[p] = out_total[p];
+      stream_ramp[p] = 1'b1;
+    end
+    ramp_shift = 4;
+    ramp_base = dsp_cycle + LATENCY + 1;
+    hold_streams(8'hFF, 1'b0);
+    wait_dsp(1300);
+    written = 0;
+    for (int block = 0; block < 4; block++) begin
+      read_words(TOP, MSE + 11'(8 * block), 8, words);
+      for (int k = 0; k < 8; k++) begin
+        value = words[32 * k +: 32];
+        if (value[31])
+          written++;
+        if (value !== '0 && !window_found(block * 2 + k / 4, k % 4, value, 8, from[block * 2 + k / 4]))
+          fail($sformatf("MSE[%0d] reads %08h after a DSP reset, which no window of 256 vectors of port %0d since then gives", 8 * block + k, value, block * 2 + k / 4));
+      end
+    end
+    if (written < 3)
+      fail($sformatf("%0d results within 1300 cycles after a DSP reset", written));
+    for (int p = 0; p < PORTS; p++)
+      stream_ramp[p] = 1'b0;
+
+    // a whole round with a window of 16
+    restart_held(32'h0000_0104, entry);
+    release_streams(8'hFF, entry);
+    while (dsp_cycle < entry + 32 * 19 + 100)
+      @(negedge dsp_clk);
+    hold_streams(8'hFF, 1'b1);
+    wait_dsp(LATENCY + 8);
+    model_monitor(entry, 4, dsp_cycle);
+    compare_mse("round after a DSP reset");
+
+    // DSP reset with a read whose CRC word is taken at the first mgmt_clk edge after the release
+    hold_streams(8'hFF, 1'b0);
+    wait_dsp(100);
+    lock_cfg();
+    @(negedge dsp_clk);
+    dsp_rst_n = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      check_mode[p] = CHECK_OFF;
+      track_latency[p] = 1'b0;
+    end
+    build_packet(TOP, 1'b0, MSE_CTRL, 1, '0);
+    push_words(packet[0]);
+    await_taken();
+    wait_dsp(8);
+    hold_streams(8'hFF, 1'b1);
+    @(posedge mgmt_clk);
+    #0.1;
+    mark = mgmt_cycle;
+    push_words(packet[1]);
+    @(negedge dsp_clk);
+    dsp_rst_n = 1'b1;
+    await_taken();
+    if (rx_last_taken_cycle != mark + 1)
+      fail($sformatf("CRC word taken %0d mgmt cycles after the release of a DSP reset, expected 1", rx_last_taken_cycle - mark));
+    expect_control(STATUS_RESET, '0, "read in the first mgmt cycle after a DSP reset");
+    unlock_cfg();
+    expect_register(TOP, MSE_CTRL, 32'hFFFF_FFFF, 32'h0000_0108, "MSE_CTRL after a second DSP reset");
+
+    // traffic after the reset is decided as before
+    for (int p = 0; p < PORTS; p++)
+      watch_stream(p);
+    hold_streams(8'hFF, 1'b0);
+    wait_dsp(100);
+    for (int p = 0; p < PORTS; p++)
+      stop_stream(p);
+    finish_ports();
+  endtask
+
 
   initial begin
     for (int p = 0; p < PORTS; p++) begin
@@ -2711,7 +3323,7 @@
       test_name = "workload";
     check_codes();
     mgmt_clock_late = (test_name == "reset_write");
-    if (!(test_name inside {"workload", "baud", "headroom", "reorder", "capture_idle", "framing", "mgmt_reset", "idle", "dsp_reset", "registers", "mse_restart", "reset_write"})) begin
+    if (!(test_name inside {"workload", "baud", "headroom", "reorder", "capture_idle", "framing", "mgmt_reset", "idle", "dsp_reset", "registers", "mse_restart", "reset_write", "silent_port", "monitor_resets"})) begin
       fail($sformatf("unknown run %s", test_name));
       end_run();
     end
@@ -2825,5 +3437,23 @@
       end_run();
     end
   end
+
+  initial begin
+    while (!run_go)
+      @(run_go);
+    if (test_name == "silent_port") begin
+      run_silent_port();
+      end_run();
+    end
+  end
+
+  initial begin
+    while (!run_go)
+      @(run_go);
+    if (test_name == "monitor_resets") begin
+      run_monitor_resets();
+      end_run();
+    end
+  end
 
 endmodule
