// AXI4-Lite register block with the enables, the bin timeout and the event counters. CONTROL
// and BIN_TIMEOUT live on clk_axi under the AXI reset, the counters on clk under the core reset.
// The two clocks are synchronous, so counters are read across directly and the settings reach
// the core through one register stage. One read and one write are outstanding at a time.
module hau_registers
  import hau_pkg::*;
(
  input  logic        clk_axi,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core domain, after one register stage
  output logic        intake_enable,
  output logic        merge_enable,
  output logic        coalesce_enable,
  output logic [15:0] bin_timeout,

  // Counter events in the core domain, one bit per event
  input  logic [1:0]  candidate_events,
  input  logic        request_event,
  input  logic [1:0]  merge_events,
  input  logic [3:0]  update_events,
  input  logic        anyhit_event,
  input  logic [3:0]  drop_events,
  input  logic        result_event,
  input  logic        batch_event,
  input  logic        stray_event,
  input  logic [5:0]  dropped_beat_events
);

  localparam int COUNTERS = 10;

  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{
    ADDRESS_CANDIDATES,
    ADDRESS_REQUESTS,
    ADDRESS_MERGES,
    ADDRESS_UPDATES,
    ADDRESS_ANYHITS,
    ADDRESS_DROPS,
    ADDRESS_RESULTS,
    ADDRESS_BATCHES,
    ADDRESS_STRAY,
    ADDRESS_DROPPED_BEATS
  };

  logic [2:0]  control;
  logic [15:0] timeout;
  logic        started;

  // Write channel
  logic        write_address_pending;
  logic        write_data_pending;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      started <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_address_pending <= 1'b0;
      write_data_pending <= 1'b0;
      control <= CONTROL_RESET[2:0];
      timeout <= BIN_TIMEOUT_RESET;
    end else begin
      started <= 1'b1;
      if (!started) begin
        s_axi_awready <= 1'b1;
        s_axi_wready <= 1'b1;
      end

      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awready <= 1'b0;
        write_address_pending <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wready <= 1'b0;
        write_data_pending <= 1'b1;
      end

      if (write_address_pending && write_data_pending) begin
        write_address_pending <= 1'b0;
        write_data_pending <= 1'b0;
        s_axi_bvalid <= 1'b1;
        if (write_word == ADDRESS_CONTROL[11:2] && write_strobe[0]) begin
          control <= write_data[2:0];
        end
        if (write_word == ADDRESS_BIN_TIMEOUT[11:2]) begin
          if (write_strobe[0]) begin
            timeout[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            timeout[15:8] <= write_data[15:8];
          end
        end
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        s_axi_awready <= 1'b1;
        s_axi_wready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Settings into the core domain
  always_ff @(posedge clk) begin
    intake_enable <= control[0];
    merge_enable <= control[1];
    coalesce_enable <= control[2];
    bin_timeout <= timeout;
  end

  // Counters
  logic [5:0]  events [COUNTERS];
  logic [5:0]  events_held [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign events[0] = {4'd0, candidate_events};
  assign events[1] = {5'd0, request_event};
  assign events[2] = {4'd0, merge_events};
  assign events[3] = {2'd0, update_events};
  assign events[4] = {5'd0, anyhit_event};
  assign events[5] = {2'd0, drop_events};
  assign events[6] = {5'd0, result_event};
  assign events[7] = {5'd0, batch_event};
  assign events[8] = {5'd0, stray_event};
  assign events[9] = dropped_beat_events;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        events_held[index] <= '0;
        counter[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        events_held[index] <= events[index];
        counter[index] <= counter[index] + 32'($countones(events_held[index]));
      end
    end
  end

  // Read channel
  logic                read_pending;
  logic [COUNTERS+1:0] read_select;
  logic [31:0]         read_value;

  always_comb begin
    read_value = '0;
    if (read_select[0]) begin
      read_value = read_value | {29'd0, control};
    end
    if (read_select[1]) begin
      read_value = read_value | {16'd0, timeout};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_select[index+2]) begin
        read_value = read_value | counter[index];
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (!started) begin
        s_axi_arready <= 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arready <= 1'b0;
        read_pending <= 1'b1;
      end
      if (read_pending) begin
        read_pending <= 1'b0;
        s_axi_rvalid <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_select[0] <= s_axi_araddr[11:2] == ADDRESS_CONTROL[11:2];
      read_select[1] <= s_axi_araddr[11:2] == ADDRESS_BIN_TIMEOUT[11:2];
      for (int index = 0; index < COUNTERS; index++) begin
        read_select[index+2] <= s_axi_araddr[11:2] == COUNTER_ADDRESS[index][11:2];
      end
    end
    if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
