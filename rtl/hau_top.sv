module hau_top
  import hau_pkg::*;
(
  input  logic         clk,
  input  logic         axi_phase,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,

  input  logic         cand0_valid,
  output logic         cand0_ready,
  input  logic         cand0_hit,
  input  logic         cand0_end,
  input  logic [95:0]  cand0_data,
  input  logic         cand1_valid,
  output logic         cand1_ready,
  input  logic         cand1_hit,
  input  logic         cand1_end,
  input  logic [95:0]  cand1_data,

  output logic         opreq_valid,
  input  logic         opreq_ready,
  output logic [4:0]   opreq_tag,
  output logic [39:0]  opreq_key,

  input  logic         opret_valid,
  output logic         opret_ready,
  input  logic [4:0]   opret_tag,
  input  logic [39:0]  opret_key,
  input  logic [127:0] opret_data,

  output logic         ahit_valid,
  input  logic         ahit_ready,
  output logic         ahit_last,
  output logic [7:0]   ahit_shader,
  output logic [87:0]  ahit_data,

  output logic         chit_valid,
  input  logic         chit_ready,
  output logic [17:0]  chit_ray,
  output logic         chit_hit,
  output logic [31:0]  chit_distance,
  output logic [45:0]  chit_record,
  output logic [8:0]   chit_anyhits,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Clocks and resets
  logic clk_axi;
  logic core_rst_n;
  logic top_rst_n;
  logic axi_rst_n;

  hau_clock_divider u_clock_divider (
    .clk(clk),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .clk_axi(clk_axi)
  );

  hau_reset_pipe #(.STAGES(2)) u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  // The slices add two reset stages of their own, so the top logic takes two more here and
  // leaves reset in the same cycle as the slices, with full body-queue credits.
  hau_reset_pipe #(.STAGES(2)) u_top_reset (
    .clk(clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(top_rst_n)
  );

  hau_reset_pipe #(.STAGES(2)) u_axi_reset (
    .clk(clk_axi),
    .reset_in_n(s_axi_aresetn),
    .reset_out_n(axi_rst_n)
  );

  // Registers
  logic       intake_enable;
  logic       merge_enable;
  logic       coalesce_enable;
  logic [15:0] bin_timeout;
  logic [1:0] candidate_events;
  logic [1:0] intake_drop_events;
  logic       request_event;
  logic [1:0] merge_events;
  logic       stray_event;
  logic [3:0] event_update;
  logic [3:0] event_drop;
  logic [3:0] event_beat_drop;

  hau_registers u_registers (
    .clk_axi(clk_axi),
    .axi_rst_n(axi_rst_n),
    .clk(clk),
    .core_rst_n(top_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .intake_enable(intake_enable),
    .merge_enable(merge_enable),
    .coalesce_enable(coalesce_enable),
    .bin_timeout(bin_timeout),
    .candidate_events(candidate_events),
    .request_event(request_event),
    .merge_events(merge_events),
    .update_events(event_update),
    .anyhit_event(ahit_valid & ahit_ready),
    .drop_events(event_drop),
    .result_event(chit_valid & chit_ready),
    .batch_event(ahit_valid & ahit_ready & ahit_last),
    .stray_event(stray_event),
    .dropped_beat_events({event_beat_drop, intake_drop_events})
  );

  // Intake
  logic [7:0]  bus_valid;
  logic [1:0]  bus_hit;
  logic [1:0]  bus_end;
  logic [95:0] bus0_data;
  logic [95:0] bus1_data;
  logic [3:0]  body_pop;
  logic [1:0]  lookup_valid;
  logic [39:0] lookup_key0;
  logic [39:0] lookup_key1;
  logic [1:0]  lookup_slice0;
  logic [1:0]  lookup_slice1;
  logic [6:0]  lookup_room;

  hau_intake u_intake (
    .clk(clk),
    .rst_n(top_rst_n),
    .intake_enable(intake_enable),
    .cand0_valid(cand0_valid),
    .cand0_ready(cand0_ready),
    .cand0_hit(cand0_hit),
    .cand0_end(cand0_end),
    .cand0_data(cand0_data),
    .cand1_valid(cand1_valid),
    .cand1_ready(cand1_ready),
    .cand1_hit(cand1_hit),
    .cand1_end(cand1_end),
    .cand1_data(cand1_data),
    .bus_valid(bus_valid),
    .bus_hit(bus_hit),
    .bus_end(bus_end),
    .bus0_data(bus0_data),
    .bus1_data(bus1_data),
    .body_pop(body_pop),
    .lookup_valid(lookup_valid),
    .lookup_key0(lookup_key0),
    .lookup_key1(lookup_key1),
    .lookup_slice0(lookup_slice0),
    .lookup_slice1(lookup_slice1),
    .lookup_room(lookup_room),
    .candidate_events(candidate_events),
    .dropped_beat_events(intake_drop_events)
  );

  // Merger
  logic [7:0]   retire_valid;
  logic [39:0]  retire_tag;
  logic [1:0]   link_assign_valid;
  logic [4:0]   link_assign_tag0;
  logic [4:0]   link_assign_tag1;
  logic [1:0]   link_assign_slice0;
  logic [1:0]   link_assign_slice1;
  logic [1:0]   link_clear_valid;
  logic [4:0]   link_clear_tag0;
  logic [4:0]   link_clear_tag1;
  logic         link_block_valid;
  logic [4:0]   link_block_tag;
  logic [3:0]   link_block_mask;
  logic [127:0] link_block_data;

  hau_merger u_merger (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .merge_enable(merge_enable),
    .lookup_valid(lookup_valid),
    .lookup_key0(lookup_key0),
    .lookup_key1(lookup_key1),
    .lookup_slice0(lookup_slice0),
    .lookup_slice1(lookup_slice1),
    .lookup_room(lookup_room),
    .opreq_valid(opreq_valid),
    .opreq_ready(opreq_ready),
    .opreq_tag(opreq_tag),
    .opreq_key(opreq_key),
    .opret_valid(opret_valid),
    .opret_ready(opret_ready),
    .opret_tag(opret_tag),
    .opret_key(opret_key),
    .opret_data(opret_data),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .link_assign_valid(link_assign_valid),
    .link_assign_tag0(link_assign_tag0),
    .link_assign_tag1(link_assign_tag1),
    .link_assign_slice0(link_assign_slice0),
    .link_assign_slice1(link_assign_slice1),
    .link_clear_valid(link_clear_valid),
    .link_clear_tag0(link_clear_tag0),
    .link_clear_tag1(link_clear_tag1),
    .link_block_valid(link_block_valid),
    .link_block_tag(link_block_tag),
    .link_block_mask(link_block_mask),
    .link_block_data(link_block_data),
    .request_event(request_event),
    .merge_events(merge_events),
    .stray_event(stray_event)
  );

  // Slice link
  logic [7:0]   slice_assign_valid;
  logic [19:0]  slice_assign_tag0;
  logic [19:0]  slice_assign_tag1;
  logic [7:0]   slice_clear_valid;
  logic [19:0]  slice_clear_tag0;
  logic [19:0]  slice_clear_tag1;
  logic [3:0]   slice_block_valid;
  logic [19:0]  slice_block_tag;
  logic [511:0] slice_block_data;

  hau_slice_link u_slice_link (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .assign_valid(link_assign_valid),
    .assign_tag0(link_assign_tag0),
    .assign_tag1(link_assign_tag1),
    .assign_slice0(link_assign_slice0),
    .assign_slice1(link_assign_slice1),
    .clear_valid(link_clear_valid),
    .clear_tag0(link_clear_tag0),
    .clear_tag1(link_clear_tag1),
    .block_valid(link_block_valid),
    .block_tag(link_block_tag),
    .block_mask(link_block_mask),
    .block_data(link_block_data),
    .slice_assign_valid(slice_assign_valid),
    .slice_assign_tag0(slice_assign_tag0),
    .slice_assign_tag1(slice_assign_tag1),
    .slice_clear_valid(slice_clear_valid),
    .slice_clear_tag0(slice_clear_tag0),
    .slice_clear_tag1(slice_clear_tag1),
    .slice_block_valid(slice_block_valid),
    .slice_block_tag(slice_block_tag),
    .slice_block_data(slice_block_data)
  );

  // Slices
  logic [3:0]  anyhit_valid;
  logic [3:0]  anyhit_ready;
  logic [7:0]  anyhit_shader [4];
  logic [85:0] anyhit_data [4];
  logic [87:0] anyhit_beat [4];
  logic [3:0]  result_valid;
  logic [3:0]  result_ready;
  logic [15:0] result_ray [4];
  logic [3:0]  result_hit;
  logic [31:0] result_distance [4];
  logic [45:0] result_record [4];
  logic [8:0]  result_anyhits [4];

  assign scan_out[3:0] = '0;

  hau_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:4]),
    .scan_out(scan_out[9:4]),
    .bus_valid(bus_valid[1:0]),
    .bus_hit(bus_hit),
    .bus_end(bus_end),
    .bus0_data(bus0_data),
    .bus1_data(bus1_data),
    .body_pop(body_pop[0]),
    .link_assign_valid(slice_assign_valid[1:0]),
    .link_assign_tag0(slice_assign_tag0[4:0]),
    .link_assign_tag1(slice_assign_tag1[4:0]),
    .link_clear_valid(slice_clear_valid[1:0]),
    .link_clear_tag0(slice_clear_tag0[4:0]),
    .link_clear_tag1(slice_clear_tag1[4:0]),
    .link_block_valid(slice_block_valid[0]),
    .link_block_tag(slice_block_tag[4:0]),
    .link_block_data(slice_block_data[127:0]),
    .retire_valid(retire_valid[1:0]),
    .retire_tag0(retire_tag[4:0]),
    .retire_tag1(retire_tag[9:5]),
    .anyhit_valid(anyhit_valid[0]),
    .anyhit_ready(anyhit_ready[0]),
    .anyhit_shader(anyhit_shader[0]),
    .anyhit_data(anyhit_data[0]),
    .result_valid(result_valid[0]),
    .result_ready(result_ready[0]),
    .result_ray(result_ray[0]),
    .result_hit(result_hit[0]),
    .result_distance(result_distance[0]),
    .result_record(result_record[0]),
    .result_anyhits(result_anyhits[0]),
    .event_update(event_update[0]),
    .event_drop(event_drop[0]),
    .event_beat_drop(event_beat_drop[0])
  );

  hau_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:10]),
    .scan_out(scan_out[15:10]),
    .bus_valid(bus_valid[3:2]),
    .bus_hit(bus_hit),
    .bus_end(bus_end),
    .bus0_data(bus0_data),
    .bus1_data(bus1_data),
    .body_pop(body_pop[1]),
    .link_assign_valid(slice_assign_valid[3:2]),
    .link_assign_tag0(slice_assign_tag0[9:5]),
    .link_assign_tag1(slice_assign_tag1[9:5]),
    .link_clear_valid(slice_clear_valid[3:2]),
    .link_clear_tag0(slice_clear_tag0[9:5]),
    .link_clear_tag1(slice_clear_tag1[9:5]),
    .link_block_valid(slice_block_valid[1]),
    .link_block_tag(slice_block_tag[9:5]),
    .link_block_data(slice_block_data[255:128]),
    .retire_valid(retire_valid[3:2]),
    .retire_tag0(retire_tag[14:10]),
    .retire_tag1(retire_tag[19:15]),
    .anyhit_valid(anyhit_valid[1]),
    .anyhit_ready(anyhit_ready[1]),
    .anyhit_shader(anyhit_shader[1]),
    .anyhit_data(anyhit_data[1]),
    .result_valid(result_valid[1]),
    .result_ready(result_ready[1]),
    .result_ray(result_ray[1]),
    .result_hit(result_hit[1]),
    .result_distance(result_distance[1]),
    .result_record(result_record[1]),
    .result_anyhits(result_anyhits[1]),
    .event_update(event_update[1]),
    .event_drop(event_drop[1]),
    .event_beat_drop(event_beat_drop[1])
  );

  hau_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[21:16]),
    .scan_out(scan_out[21:16]),
    .bus_valid(bus_valid[5:4]),
    .bus_hit(bus_hit),
    .bus_end(bus_end),
    .bus0_data(bus0_data),
    .bus1_data(bus1_data),
    .body_pop(body_pop[2]),
    .link_assign_valid(slice_assign_valid[5:4]),
    .link_assign_tag0(slice_assign_tag0[14:10]),
    .link_assign_tag1(slice_assign_tag1[14:10]),
    .link_clear_valid(slice_clear_valid[5:4]),
    .link_clear_tag0(slice_clear_tag0[14:10]),
    .link_clear_tag1(slice_clear_tag1[14:10]),
    .link_block_valid(slice_block_valid[2]),
    .link_block_tag(slice_block_tag[14:10]),
    .link_block_data(slice_block_data[383:256]),
    .retire_valid(retire_valid[5:4]),
    .retire_tag0(retire_tag[24:20]),
    .retire_tag1(retire_tag[29:25]),
    .anyhit_valid(anyhit_valid[2]),
    .anyhit_ready(anyhit_ready[2]),
    .anyhit_shader(anyhit_shader[2]),
    .anyhit_data(anyhit_data[2]),
    .result_valid(result_valid[2]),
    .result_ready(result_ready[2]),
    .result_ray(result_ray[2]),
    .result_hit(result_hit[2]),
    .result_distance(result_distance[2]),
    .result_record(result_record[2]),
    .result_anyhits(result_anyhits[2]),
    .event_update(event_update[2]),
    .event_drop(event_drop[2]),
    .event_beat_drop(event_beat_drop[2])
  );

  hau_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[27:22]),
    .scan_out(scan_out[27:22]),
    .bus_valid(bus_valid[7:6]),
    .bus_hit(bus_hit),
    .bus_end(bus_end),
    .bus0_data(bus0_data),
    .bus1_data(bus1_data),
    .body_pop(body_pop[3]),
    .link_assign_valid(slice_assign_valid[7:6]),
    .link_assign_tag0(slice_assign_tag0[19:15]),
    .link_assign_tag1(slice_assign_tag1[19:15]),
    .link_clear_valid(slice_clear_valid[7:6]),
    .link_clear_tag0(slice_clear_tag0[19:15]),
    .link_clear_tag1(slice_clear_tag1[19:15]),
    .link_block_valid(slice_block_valid[3]),
    .link_block_tag(slice_block_tag[19:15]),
    .link_block_data(slice_block_data[511:384]),
    .retire_valid(retire_valid[7:6]),
    .retire_tag0(retire_tag[34:30]),
    .retire_tag1(retire_tag[39:35]),
    .anyhit_valid(anyhit_valid[3]),
    .anyhit_ready(anyhit_ready[3]),
    .anyhit_shader(anyhit_shader[3]),
    .anyhit_data(anyhit_data[3]),
    .result_valid(result_valid[3]),
    .result_ready(result_ready[3]),
    .result_ray(result_ray[3]),
    .result_hit(result_hit[3]),
    .result_distance(result_distance[3]),
    .result_record(result_record[3]),
    .result_anyhits(result_anyhits[3]),
    .event_update(event_update[3]),
    .event_drop(event_drop[3]),
    .event_beat_drop(event_beat_drop[3])
  );

  // Any-hits and results
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_anyhit_beat
    assign anyhit_beat[slice] = {anyhit_data[slice], 2'(slice)};
  end

  hau_coalescer u_coalescer (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .slice_valid(anyhit_valid),
    .slice_ready(anyhit_ready),
    .slice_shader(anyhit_shader),
    .slice_data(anyhit_beat),
    .coalesce_enable(coalesce_enable),
    .bin_timeout(bin_timeout),
    .ahit_valid(ahit_valid),
    .ahit_ready(ahit_ready),
    .ahit_last(ahit_last),
    .ahit_shader(ahit_shader),
    .ahit_data(ahit_data)
  );

  hau_result_arbiter u_result_arbiter (
    .clk(clk),
    .rst_n(top_rst_n),
    .slice_valid(result_valid),
    .slice_ready(result_ready),
    .slice_ray(result_ray),
    .slice_hit(result_hit),
    .slice_distance(result_distance),
    .slice_record(result_record),
    .slice_anyhits(result_anyhits),
    .chit_valid(chit_valid),
    .chit_ready(chit_ready),
    .chit_ray(chit_ray),
    .chit_hit(chit_hit),
    .chit_distance(chit_distance),
    .chit_record(chit_record),
    .chit_anyhits(chit_anyhits)
  );

endmodule
