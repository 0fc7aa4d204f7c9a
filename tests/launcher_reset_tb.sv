// Core reset of the launcher in mid-traffic, with the any-hit port stalled
module launcher_reset_tb;

  localparam real PERIOD_NS = 1.25;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  bin_closed = '0;
  logic [5:0]  bin_count [8];
  logic [7:0]  bin_key [8];
  logic [7:0]  bin_launch;
  logic [7:0]  bin_release;
  logic [1:0]  read_enable;
  logic [3:0]  read_row;
  logic [2:0]  read_bin;
  logic [87:0] read_data [2];
  logic        ahit_valid;
  logic        ahit_ready = 1'b0;
  logic        ahit_last;
  logic [7:0]  ahit_shader;
  logic [87:0] ahit_data;

  int errors = 0;

  hau_launcher dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bin_closed(bin_closed),
    .bin_count(bin_count),
    .bin_key(bin_key),
    .bin_launch(bin_launch),
    .bin_release(bin_release),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_bin(read_bin),
    .read_data(read_data),
    .ahit_valid(ahit_valid),
    .ahit_ready(ahit_ready),
    .ahit_last(ahit_last),
    .ahit_shader(ahit_shader),
    .ahit_data(ahit_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  function automatic logic [87:0] beat(logic [2:0] bin, logic [4:0] index);
    return {72'hA5_0000_0000_0000_0000, 3'b0, 5'(bin), 3'b0, index};
  endfunction

  // Register-file read ports: data the cycle after the read, held until the next
  for (genvar pair = 0; pair < 2; pair++) begin : g_read
    always_ff @(posedge clk) begin
      if (read_enable[pair]) begin
        read_data[pair] <= beat(read_bin, {read_row, 1'(pair)});
      end
    end
  end

  // The coalescer's side: a bin stops being closed once launched, and the reset frees every bin.
  // The tasks below close bins between edges.
  always @(posedge clk) begin
    if (!rst_n) begin
      bin_closed <= '0;
    end else begin
      bin_closed <= bin_closed & ~bin_launch;
    end
  end

  task automatic fail(string message);
    $error("%t: %s", $realtime, message);
    errors++;
  endtask

  task automatic close_bin(int bin, int count, logic [7:0] key);
    @(negedge clk);
    bin_count[bin] = 6'(count);
    bin_key[bin] = key;
    bin_closed[bin] = 1'b1;
  endtask

  // Every register with a reset, and the port, after one reset edge
  task automatic check_cleared(string when);
    if (ahit_valid !== 1'b0) fail($sformatf("ahit_valid is %b %s", ahit_valid, when));
    if (ahit_last !== 1'b0) fail($sformatf("ahit_last is %b %s", ahit_last, when));
    if (dut.queue_valid !== '0) fail($sformatf("queue_valid is %b %s", dut.queue_valid, when));
    for (int entry = 0; entry < 3; entry++) begin
      if (dut.queue_last[entry] !== 1'b0) fail($sformatf("queue_last[%0d] is %b %s", entry, dut.queue_last[entry], when));
    end
    if (dut.active !== 1'b0) fail($sformatf("active is %b %s", dut.active, when));
    if (dut.launch_pointer !== '0) fail($sformatf("launch_pointer is %b %s", dut.launch_pointer, when));
    if (dut.arrive_valid !== 1'b0) fail($sformatf("arrive_valid is %b %s", dut.arrive_valid, when));
    if (read_enable !== '0) fail($sformatf("read_enable is %b %s", read_enable, when));
    if (bin_release !== '0) fail($sformatf("bin_release is %b %s", bin_release, when));
  endtask

  task automatic reset_for(int cycles, string when);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check_cleared(when);
    repeat (cycles - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Beats of one bin on the port, in order, with the release on the last
  task automatic expect_bin(int bin, int count, logic [7:0] key);
    for (int index = 0; index < count; index++) begin
      int wait_cycles = 0;
      @(negedge clk);
      while (ahit_valid !== 1'b1) begin
        if (ahit_valid !== 1'b0) fail($sformatf("ahit_valid is %b", ahit_valid));
        if (++wait_cycles > 50) begin
          fail($sformatf("no beat %0d of bin %0d", index, bin));
          return;
        end
        @(negedge clk);
      end
      if (ahit_data !== beat(3'(bin), 5'(index)) || ahit_shader !== key || ahit_last !== (index == count - 1)) begin
        fail($sformatf("beat %0d of bin %0d: data %h shader %h last %b", index, bin, ahit_data, ahit_shader, ahit_last));
      end
      if (ahit_last === 1'b1 && bin_release !== 8'(1 << bin)) begin
        fail($sformatf("bin_release %b on the last beat of bin %0d", bin_release, bin));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int bin = 0; bin < 8; bin++) begin
      bin_count[bin] = '0;
      bin_key[bin] = '0;
    end

    // From the start state, every reset register must be known after one edge
    reset_for(4, "after the first reset edge");

    // Fill the queue with a one-beat bin at the port (last set) and a long bin behind it
    close_bin(6, 1, 8'h61);
    close_bin(1, 20, 8'h12);
    repeat (12) @(negedge clk);
    if (ahit_valid !== 1'b1 || ahit_last !== 1'b1 || dut.queue_valid !== 3'b111 || dut.active !== 1'b1) begin
      fail($sformatf("stalled port not as planned: valid %b last %b queue %b active %b",
                     ahit_valid, ahit_last, dut.queue_valid, dut.active));
    end

    // Reset in mid-traffic while the port stays stalled
    reset_for(3, "after a reset edge in mid-traffic with ahit_ready low");
    repeat (3) begin
      @(negedge clk);
      if (ahit_valid !== 1'b0) fail($sformatf("ahit_valid is %b after the reset, with no bin closed", ahit_valid));
    end

    // Launch order restarts at bin 0, and no stale beat leaves when the port opens
    ahit_ready = 1'b1;
    close_bin(5, 2, 8'h50);
    bin_count[2] = 6'd3;
    bin_key[2] = 8'h20;
    bin_closed[2] = 1'b1;
    expect_bin(2, 3, 8'h20);
    expect_bin(5, 2, 8'h50);
    repeat (5) begin
      @(negedge clk);
      if (ahit_valid !== 1'b0) fail($sformatf("ahit_valid is %b after the last bin", ahit_valid));
    end

    if (errors == 0) begin
      $display("LAUNCHER RESET PASS");
    end else begin
      $display("LAUNCHER RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000 * PERIOD_NS);
    $display("LAUNCHER RESET FAIL: watchdog");
    $finish;
  end

endmodule
