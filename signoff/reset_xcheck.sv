// Four-state reset check of hau_top: no control output is unknown once both resets have acted
module hau_reset_xcheck;

  localparam real PERIOD_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CORE_SETTLE_CYCLES = 6;
  localparam int AXI_SETTLE_CYCLES = 4;
  localparam int LAST_EDGE = 100;

  logic         clk = 1'b0;
  logic         axi_phase = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;
  logic         cand0_valid = 1'b0;
  logic         cand0_ready;
  logic         cand0_hit = 1'b0;
  logic         cand0_end = 1'b0;
  logic [95:0]  cand0_data = '0;
  logic         cand1_valid = 1'b0;
  logic         cand1_ready;
  logic         cand1_hit = 1'b0;
  logic         cand1_end = 1'b0;
  logic [95:0]  cand1_data = '0;
  logic         opreq_valid;
  logic         opreq_ready = 1'b0;
  logic [4:0]   opreq_tag;
  logic [39:0]  opreq_key;
  logic         opret_valid = 1'b0;
  logic         opret_ready;
  logic [4:0]   opret_tag = '0;
  logic [39:0]  opret_key = '0;
  logic [127:0] opret_data = '0;
  logic         ahit_valid;
  logic         ahit_ready = 1'b0;
  logic         ahit_last;
  logic [7:0]   ahit_shader;
  logic [87:0]  ahit_data;
  logic         chit_valid;
  logic         chit_ready = 1'b0;
  logic [17:0]  chit_ray;
  logic         chit_hit;
  logic [31:0]  chit_distance;
  logic [45:0]  chit_record;
  logic [8:0]   chit_anyhits;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  hau_top dut (.*);

  // Control outputs by domain
  logic [6:0] core_controls;
  logic [4:0] axi_controls;
  assign core_controls = {cand0_ready, cand1_ready, opreq_valid, opret_ready, ahit_valid, ahit_last, chit_valid};
  assign axi_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  string core_names [7] = '{"cand0_ready", "cand1_ready", "opreq_valid", "opret_ready", "ahit_valid", "ahit_last", "chit_valid"};
  string axi_names [5] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  int edge_count = 0;
  int axi_edge_count = 0;
  int core_first_low = 0;
  int axi_first_low = 0;
  int samples = 0;
  int unknowns = 0;
  int unknown_count [string];

  // Clock, phase and resets
  // The AXI master's edges are the even clk edges, so axi_phase is high after every odd edge.
  // Both resets are low from time 0 and are released after their minimum lengths.
  initial begin
    repeat (LAST_EDGE) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      edge_count++;
      if (edge_count % 2 == 0) begin
        axi_edge_count++;
      end
      if (core_first_low == 0 && rst_n == 1'b0) begin
        core_first_low = edge_count;
      end
      if (axi_first_low == 0 && edge_count % 2 == 0 && s_axi_aresetn == 1'b0) begin
        axi_first_low = axi_edge_count;
      end
      #(PERIOD_NS / 8.0);
      axi_phase = edge_count % 2 == 1;
      if (edge_count == CORE_RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (edge_count % 2 == 0 && axi_edge_count == AXI_RESET_CYCLES) begin
        s_axi_aresetn = 1'b1;
      end
      #(PERIOD_NS / 2.0 - PERIOD_NS / 8.0);
      clk = 1'b0;
      check_outputs();
    end
    finish_check();
  end

  // Checks in the middle of each cycle
  task automatic check_outputs();
    if (core_first_low != 0 && edge_count >= core_first_low + CORE_SETTLE_CYCLES) begin
      for (int index = 0; index < 7; index++) begin
        samples++;
        if ($isunknown(core_controls[6 - index])) begin
          report_unknown(core_names[index], core_controls[6 - index]);
        end
      end
    end
    if (axi_first_low != 0 && axi_edge_count >= axi_first_low + AXI_SETTLE_CYCLES) begin
      for (int index = 0; index < 5; index++) begin
        samples++;
        if ($isunknown(axi_controls[4 - index])) begin
          report_unknown(axi_names[index], axi_controls[4 - index]);
        end
      end
    end
  endtask

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("UNKNOWN %s = %b first after clk edge %0d", name, value, edge_count);
    end
    unknown_count[name]++;
  endtask

  task automatic finish_check();
    $display("rst_n first sampled low at clk edge %0d, s_axi_aresetn at clk_axi edge %0d", core_first_low, axi_first_low);
    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s in %0d cycles", name, unknown_count[name]);
    end
    $display("%0d samples of control outputs over %0d clk edges, %0d unknown", samples, edge_count, unknowns);
    if (samples == 0 || unknowns != 0) begin
      $display("RESET CHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  endtask

endmodule
