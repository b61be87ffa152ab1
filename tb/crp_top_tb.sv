`timescale 1ns/1ps

module crp_top_tb;

  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam logic [31:0] ID_VALUE = 32'h4352_5001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_CLASS_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_MAX_FLITS = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CREDIT_OVERFLOW = 8'h05;
  localparam logic [7:0] ADDR_CREDIT_COUNT = 8'h08;
  localparam logic [7:0] ADDR_SECTOR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_FLIT_COUNT = 8'h18;

  // A partition receives the synchronized core reset through a few pipeline
  // stages, so a slice transfer is tolerated in the first cycles of a
  // link-down period and the sector counts as lost.
  localparam int RESET_ENTRY_CYCLES = 6;
  localparam int MAX_FLITS_GRACE = 400;
  localparam int CREDIT_WINDOW = 4;
  localparam int COUNTER_MAX = 63;

  // The stream rule counts seven cycles from a sector's transfer to the
  // partition's launch of a flit that it can join, and the return port
  // launches that flit one edge later.
  localparam int READY_CYCLES = 8;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RANDOM_FILE = 1;
  localparam int SOURCE_DIRECTED_FILE = 2;
  localparam int SOURCE_GENERATED = 3;
  localparam int SOURCE_RAW_STREAM = 4;
  localparam int SOURCE_MIXED_STREAM = 5;

  localparam int PORT_FIXED = 0;
  localparam int PORT_RANDOM_RUNS = 1;
  localparam int PORT_CYCLE = 2;
  localparam int PORT_SCRIPT = 3;

  localparam int GENERATED_MIXED = 5;
  localparam int GENERATED_SMALL = 6;

  localparam int RAW_MF10 = 4;
  localparam int RAW_MF1 = 5;
  localparam int MIXED_MF1 = 6;
  localparam int MIXED_MF3 = 7;
  localparam int RAW_MF3 = 8;

  localparam int LOCK_HELD = 0;
  localparam int LOCK_FREE = 1;
  localparam int LOCK_OTHER = 2;
  localparam int NO_SECTOR = 5;
  localparam int PAIR_LANES = 2;
  localparam int CREDIT_WAIT = 20;
  localparam int STREAM_MIXED = 0;
  localparam int STREAM_ZERO = 1;
  localparam int STREAM_ZERO_CONSTANT = 2;

  typedef struct packed {
    logic [63:0] header;
    logic [255:0] data;
    logic [3:0] enable_old;
    logic [3:0] enable_new;
    logic measure;
    int lock_state;
    int transfer_cycle;
    int order;
  } sector_t;

  typedef struct packed {
    int src;
    int flits;
    int sectors;
    int first_cycle;
    int last_cycle;
    int last_slots;
  } packet_t;

  typedef struct packed {
    int state;
    int first_class;
    int second_class;
    int gap;
    int other_port;
    int latency;
  } pair_t;

  typedef struct packed {
    int slice;
    int state;
    int first_class;
    int count;
    int gap;
    int pattern;
    int first_latency;
    int stream_latency;
  } stream_t;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  realtime clk_rise_ns;
  int cycle;

  // dut ports
  logic [7:0] slice_valid;
  wire [7:0] slice_ready;
  logic [63:0] slice_header [SLICES];
  logic [255:0] slice_data [SLICES];
  wire [3:0] ret_valid;
  wire [3:0] ret_last;
  wire [2:0] ret_src [PORTS];
  wire [2:0] ret_slots [PORTS];
  wire [255:0] ret_flit [PORTS];
  logic [3:0] ret_credit;
  wire ret_link_up;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  crp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice0_valid(slice_valid[0]),
    .slice0_ready(slice_ready[0]),
    .slice0_header(slice_header[0]),
    .slice0_data(slice_data[0]),
    .slice1_valid(slice_valid[1]),
    .slice1_ready(slice_ready[1]),
    .slice1_header(slice_header[1]),
    .slice1_data(slice_data[1]),
    .slice2_valid(slice_valid[2]),
    .slice2_ready(slice_ready[2]),
    .slice2_header(slice_header[2]),
    .slice2_data(slice_data[2]),
    .slice3_valid(slice_valid[3]),
    .slice3_ready(slice_ready[3]),
    .slice3_header(slice_header[3]),
    .slice3_data(slice_data[3]),
    .slice4_valid(slice_valid[4]),
    .slice4_ready(slice_ready[4]),
    .slice4_header(slice_header[4]),
    .slice4_data(slice_data[4]),
    .slice5_valid(slice_valid[5]),
    .slice5_ready(slice_ready[5]),
    .slice5_header(slice_header[5]),
    .slice5_data(slice_data[5]),
    .slice6_valid(slice_valid[6]),
    .slice6_ready(slice_ready[6]),
    .slice6_header(slice_header[6]),
    .slice6_data(slice_data[6]),
    .slice7_valid(slice_valid[7]),
    .slice7_ready(slice_ready[7]),
    .slice7_header(slice_header[7]),
    .slice7_data(slice_data[7]),
    .ret0_valid(ret_valid[0]),
    .ret0_last(ret_last[0]),
    .ret0_src(ret_src[0]),
    .ret0_slots(ret_slots[0]),
    .ret0_flit(ret_flit[0]),
    .ret0_credit(ret_credit[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_last(ret_last[1]),
    .ret1_src(ret_src[1]),
    .ret1_slots(ret_slots[1]),
    .ret1_flit(ret_flit[1]),
    .ret1_credit(ret_credit[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_last(ret_last[2]),
    .ret2_src(ret_src[2]),
    .ret2_slots(ret_slots[2]),
    .ret2_flit(ret_flit[2]),
    .ret2_credit(ret_credit[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_last(ret_last[3]),
    .ret3_src(ret_src[3]),
    .ret3_slots(ret_slots[3]),
    .ret3_flit(ret_flit[3]),
    .ret3_credit(ret_credit[3]),
    .ret_link_up(ret_link_up),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int errors = 0;
  int max_errors = 1;
  bit bench_ready = 1'b0;
  bit checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  bit trace = 1'b0;
  logic [7:0] ready_traced;

  // test cases written by the reference model
  logic [703:0] directed_mem [0:255];
  logic [703:0] random_mem [0:1023];
  logic [703:0] raw_stream_mem [0:127];
  logic [703:0] mixed_stream_mem [0:127];
  logic [267:0] raw_mf10_mem [0:255];
  logic [267:0] raw_mf1_mem [0:255];
  logic [267:0] raw_mf3_mem [0:255];
  logic [267:0] mixed_mf1_mem [0:255];
  logic [267:0] mixed_mf3_mem [0:255];
  int directed_count;
  int random_count;
  int raw_stream_count;
  int mixed_stream_count;
  int raw_mf10_count;
  int raw_mf1_count;
  int raw_mf3_count;
  int mixed_mf1_count;
  int mixed_mf3_count;

  // register model
  logic [7:0] control_now;
  logic [7:0] control_allow;
  logic [3:0] class_now;
  logic [3:0] class_pending;
  bit class_window;
  int max_flits_now;
  int max_flits_old;
  bit max_flits_busy;
  int max_flits_change_cycle;
  logic [3:0] overflow_expect;
  logic [31:0] sector_count [SLICES];
  logic [31:0] flit_count [PORTS];
  logic [3:0] owned_ports;

  // slice sources
  int source_mode [SLICES];
  int source_class [SLICES];
  int source_remaining [SLICES];
  int source_valid_pct [SLICES];
  int port_mode [SLICES];
  int port_fixed [SLICES];
  int port_run_left [SLICES];
  int port_current [SLICES];
  int port_script [SLICES][$];
  int class_script [SLICES][$];
  int source_index [SLICES];
  int source_stride [SLICES];
  int sequence_number [SLICES];
  bit header_junk;
  bit have_offer [SLICES];
  logic [63:0] offer_header [SLICES];
  logic [255:0] offer_data [SLICES];
  bit offer_measure [SLICES];
  bit measure_request [SLICES];
  bit measure_all [SLICES];
  int measured_worst;
  bit pin_measure [SLICES];
  bit transfer_pending [SLICES];
  bit transfer_link [SLICES];
  int sector_total [SLICES];
  int lost_sectors;
  bit rate_window;
  int rate_window_cycles;
  int rate_window_sectors [SLICES];
  int sector_latency [SLICES];
  int latency_log [SLICES][$];
  int measured_open [SLICES];
  int measured_lock [SLICES];
  int lock_worst [3];
  int lock_sectors [3];
  int source_start [SLICES];
  int gap_script [SLICES][$];

  // expected sectors, one queue per slice and port, and every slice's arrivals
  sector_t expected [SLICES * PORTS][$];
  int arrival_port [SLICES][$];
  int arrival_cycle [SLICES][$];

  // return decoders
  bit packet_open [PORTS];
  int packet_src [PORTS];
  int packet_flits [PORTS];
  int packet_sectors [PORTS];
  int packet_first_cycle [PORTS];
  int packet_limit [PORTS];
  int packet_limit_low [PORTS];
  int packet_last_order [PORTS];
  bit sector_open [PORTS];
  logic [63:0] sector_header [PORTS];
  int sector_units_left [PORTS];
  int sector_unit_index [PORTS];
  logic [255:0] sector_units [PORTS];
  int sector_first_cycle [PORTS];
  packet_t packet_log [PORTS][$];
  int flit_total [PORTS];
  int port_owner [PORTS];

  // exact comparison against the reference model's packing
  bit exact_on [SLICES];
  int exact_file [SLICES];
  int exact_index [SLICES];
  int exact_misses [SLICES];

  // return network, one flit buffer per port
  bit link_now;
  bit link_previous;
  int link_low_cycles;
  int link_down_cycle;
  bit link_down_expected;
  bit reset_check_pending;
  int reset_fall_cycle;
  int ready_watch;
  logic [7:0] ready_seen;
  int net_depth [PORTS];
  int net_turnaround [PORTS];
  int net_drain_pct [PORTS];
  int net_pace [PORTS];
  int net_last_pulse [PORTS];
  bit net_hold [PORTS];
  int net_stray_cycles;
  bit net_early;
  bit net_up;
  int net_held [PORTS];
  int net_to_send [PORTS];
  int net_stray_left [PORTS];
  int net_release [PORTS][$];
  bit net_force [PORTS];
  bit credit_probe [PORTS];
  int credit_probe_cycle [PORTS];
  int net_force_at [PORTS];
  int net_extra [PORTS];
  int credit_latency_last [PORTS];
  int credit_latency_max;
  int credit_latency_samples;

  // sector pairs to run and their first-flit latencies
  pair_t pair_jobs [$];
  pair_t pair_results [$];

  // sector streams behind a first sector and their first-flit latencies
  stream_t stream_jobs [$];
  stream_t stream_results [$];

  // register port monitor
  bit reg_req_at_edge;
  bit reg_rst_at_edge;
  bit reg_ack_previous;
  logic [31:0] reg_rdata_previous;
  int reg_reset_cycles;
  int reg_since_reset;
  bit reg_current_write;

  // failures

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns cycle %0d run %s: %s", $realtime, cycle, test_name, message);
    if (errors >= max_errors) begin
      $fatal(1, "%s", message);
    end
  endfunction

  // sector classes and units

  function automatic logic [2:0] classify(logic [255:0] data, logic [3:0] enable);
    logic [31:0] difference;
    logic all_equal;
    logic fit8;
    logic fit16;
    all_equal = 1'b1;
    fit8 = 1'b1;
    fit16 = 1'b1;
    for (int i = 1; i < 8; i++) begin
      difference = data[32 * i +: 32] - data[31:0];
      if (difference != 32'd0) all_equal = 1'b0;
      if (difference[31:7] != '0 && difference[31:7] != '1) fit8 = 1'b0;
      if (difference[31:15] != '0 && difference[31:15] != '1) fit16 = 1'b0;
    end
    if (enable[0] && data == '0) return 3'd0;
    if (enable[1] && all_equal) return 3'd1;
    if (enable[2] && fit8) return 3'd2;
    if (enable[3] && fit16) return 3'd3;
    return 3'd4;
  endfunction

  function automatic logic [255:0] units_for(logic [255:0] data, logic [2:0] code);
    logic [255:0] packed_units;
    logic [31:0] difference;
    packed_units = '0;
    case (code)
      3'd1: packed_units[31:0] = data[31:0];
      3'd2: begin
        packed_units[31:0] = data[31:0];
        for (int i = 1; i < 8; i++) begin
          difference = data[32 * i +: 32] - data[31:0];
          packed_units[32 + 8 * (i - 1) +: 8] = difference[7:0];
        end
      end
      3'd3: begin
        packed_units[31:0] = data[31:0];
        for (int i = 1; i < 8; i++) begin
          difference = data[32 * i +: 32] - data[31:0];
          packed_units[32 + 16 * (i - 1) +: 16] = difference[15:0];
        end
      end
      3'd4: packed_units = data;
      default: packed_units = '0;
    endcase
    return packed_units;
  endfunction

  function automatic logic [255:0] generate_sector(int class_code);
    logic [255:0] data;
    logic [31:0] first;
    logic [7:0] delta8;
    logic [15:0] delta16;
    int chosen;
    chosen = class_code;
    if (chosen == GENERATED_MIXED) begin
      chosen = $urandom_range(99);
      chosen = chosen < 8 ? 0 : chosen < 18 ? 1 : chosen < 45 ? 2 : chosen < 75 ? 3 : 4;
    end else if (chosen == GENERATED_SMALL) begin
      chosen = $urandom_range(99);
      chosen = chosen < 40 ? 0 : chosen < 65 ? 1 : chosen < 80 ? 2 : chosen < 90 ? 3 : 4;
    end
    first = $urandom;
    data = '0;
    case (chosen)
      0: data = '0;
      1: for (int i = 0; i < 8; i++) data[32 * i +: 32] = first | 32'd1;
      2: begin
        data[31:0] = first;
        for (int i = 1; i < 8; i++) begin
          delta8 = 8'($urandom);
          if (i == 1 && delta8 == 8'd0) delta8 = 8'd1;
          data[32 * i +: 32] = first + {{24{delta8[7]}}, delta8};
        end
      end
      3: begin
        data[31:0] = first;
        for (int i = 1; i < 8; i++) begin
          delta16 = 16'($urandom);
          if (i == 1) delta16 = $urandom_range(1) != 0 ? 16'd300 : 16'hFED4;
          data[32 * i +: 32] = first + {{16{delta16[15]}}, delta16};
        end
      end
      default: begin
        for (int i = 0; i < 8; i++) data[32 * i +: 32] = $urandom;
        data[63:32] = data[31:0] + 32'h0001_0000 + {17'd0, 15'($urandom)};
      end
    endcase
    return data;
  endfunction

  // case files

  function automatic int count_records(int which);
    int count;
    count = 0;
    case (which)
      0: while (count < 256 && directed_mem[count] !== '1) count++;
      1: while (count < 1024 && random_mem[count] !== '1) count++;
      2: while (count < 128 && raw_stream_mem[count] !== '1) count++;
      3: while (count < 128 && mixed_stream_mem[count] !== '1) count++;
      4: while (count < 256 && raw_mf10_mem[count] !== '1) count++;
      5: while (count < 256 && raw_mf1_mem[count] !== '1) count++;
      6: while (count < 256 && mixed_mf1_mem[count] !== '1) count++;
      7: while (count < 256 && mixed_mf3_mem[count] !== '1) count++;
      default: while (count < 256 && raw_mf3_mem[count] !== '1) count++;
    endcase
    return count;
  endfunction

  function automatic logic [703:0] sector_record(int which, int index);
    case (which)
      0: return directed_mem[index];
      1: return random_mem[index];
      2: return raw_stream_mem[index];
      default: return mixed_stream_mem[index];
    endcase
  endfunction

  function automatic logic [267:0] flit_record(int which, int index);
    case (which)
      4: return raw_mf10_mem[index];
      5: return raw_mf1_mem[index];
      6: return mixed_mf1_mem[index];
      7: return mixed_mf3_mem[index];
      default: return raw_mf3_mem[index];
    endcase
  endfunction

  function automatic int flit_record_count(int which);
    case (which)
      4: return raw_mf10_count;
      5: return raw_mf1_count;
      6: return mixed_mf1_count;
      7: return mixed_mf3_count;
      default: return raw_mf3_count;
    endcase
  endfunction

  task automatic load_cases();
    string folder;
    logic [703:0] record;
    logic [255:0] data;
    int count;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    for (int i = 0; i < 256; i++) directed_mem[i] = '1;
    for (int i = 0; i < 1024; i++) random_mem[i] = '1;
    for (int i = 0; i < 128; i++) raw_stream_mem[i] = '1;
    for (int i = 0; i < 128; i++) mixed_stream_mem[i] = '1;
    for (int i = 0; i < 256; i++) raw_mf10_mem[i] = '1;
    for (int i = 0; i < 256; i++) raw_mf1_mem[i] = '1;
    for (int i = 0; i < 256; i++) raw_mf3_mem[i] = '1;
    for (int i = 0; i < 256; i++) mixed_mf1_mem[i] = '1;
    for (int i = 0; i < 256; i++) mixed_mf3_mem[i] = '1;
    $readmemh({folder, "/directed.hex"}, directed_mem);
    $readmemh({folder, "/random.hex"}, random_mem);
    $readmemh({folder, "/raw_stream.hex"}, raw_stream_mem);
    $readmemh({folder, "/mixed_stream.hex"}, mixed_stream_mem);
    $readmemh({folder, "/raw_flits_mf10.hex"}, raw_mf10_mem);
    $readmemh({folder, "/raw_flits_mf1.hex"}, raw_mf1_mem);
    $readmemh({folder, "/raw_flits_mf3.hex"}, raw_mf3_mem);
    $readmemh({folder, "/mixed_flits_mf1.hex"}, mixed_mf1_mem);
    $readmemh({folder, "/mixed_flits_mf3.hex"}, mixed_mf3_mem);
    directed_count = count_records(0);
    random_count = count_records(1);
    raw_stream_count = count_records(2);
    mixed_stream_count = count_records(3);
    raw_mf10_count = count_records(4);
    raw_mf1_count = count_records(5);
    mixed_mf1_count = count_records(6);
    mixed_mf3_count = count_records(7);
    raw_mf3_count = count_records(8);
    if (directed_count == 0 || random_count == 0 || raw_stream_count == 0 || mixed_stream_count == 0 || raw_mf10_count == 0
        || raw_mf1_count == 0 || mixed_mf1_count == 0 || mixed_mf3_count == 0 || raw_mf3_count == 0) begin
      fail($sformatf("cannot read the cases in %s", folder));
    end

    // the bench's encoder must agree with the reference model on every case
    for (int which = 0; which < 4; which++) begin
      count = which == 0 ? directed_count : which == 1 ? random_count : which == 2 ? raw_stream_count : mixed_stream_count;
      for (int i = 0; i < count; i++) begin
        record = sector_record(which, i);
        data = record[639:384];
        for (int enable = 0; enable < 16; enable++) begin
          if (classify(data, 4'(enable)) != record[320 + 4 * enable +: 3]) begin
            fail($sformatf("bench encoder and reference model disagree on the class of case %0d.%0d, CLASS_ENABLE %h", which, i, enable));
          end
        end
        if (units_for(data, 3'd2) != {128'd0, record[319:192]} || units_for(data, 3'd3) != {64'd0, record[191:0]}) begin
          fail($sformatf("bench encoder and reference model disagree on the delta units of case %0d.%0d", which, i));
        end
      end
    end
  endtask

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_ns = $realtime;
  end

  // the return network and the slices, sampled and driven mid-cycle

  always @(negedge clk) begin
    if (bench_ready) begin
      sample_return();
      drive_credits();
      drive_slices();
    end
  end

  task automatic sample_return();
    link_now = ret_link_up;
    if (!checks_on) return;
    if ($isunknown({slice_ready, ret_valid, ret_link_up})) begin
      fail($sformatf("control output unknown: slice_ready %b ret_valid %b ret_link_up %b", slice_ready, ret_valid, ret_link_up));
    end
    if (reset_check_pending && cycle >= reset_fall_cycle + 2) begin
      reset_check_pending = 1'b0;
      if (link_now) fail("ret_link_up still high at the second edge after rst_n fell");
    end
    if (ready_watch > 0) begin
      ready_seen |= slice_ready;
      ready_watch--;
      if (ready_watch == 0 && (ready_seen & control_now) != control_now) begin
        fail($sformatf("slice_ready %b still low eight cycles after the core reset", ~ready_seen & control_now));
      end
    end
    if (trace && (slice_ready != ready_traced || link_now != link_previous)) begin
      $display("%0d slice_ready %b ret_link_up %0d", cycle, slice_ready, link_now);
    end
    ready_traced = slice_ready;
    if (!link_now && link_previous) link_went_down();
    if (link_now && !link_previous) link_came_up();
    if (!link_now) link_low_cycles++;
    for (int m = 0; m < PORTS; m++) begin
      if (ret_valid[m]) take_flit(m);
    end
    link_previous = link_now;
  endtask

  task automatic link_went_down();
    if (!link_down_expected) fail("ret_link_up fell without a core reset");
    link_down_cycle = cycle;
    link_low_cycles = 0;
    net_up = 1'b0;
    for (int n = 0; n < SLICES; n++) exact_on[n] = 1'b0;
    for (int m = 0; m < PORTS; m++) begin
      packet_open[m] = 1'b0;
      sector_open[m] = 1'b0;
      net_held[m] = 0;
      net_to_send[m] = 0;
      net_release[m].delete();
      net_stray_left[m] = net_stray_cycles;
      net_force[m] = 1'b0;
      credit_probe[m] = 1'b0;
    end
    for (int q = 0; q < SLICES * PORTS; q++) begin
      lost_sectors += expected[q].size();
      expected[q].delete();
    end
    for (int n = 0; n < SLICES; n++) begin
      arrival_port[n].delete();
      arrival_cycle[n].delete();
      measured_open[n] = 0;
    end
    for (int m = 0; m < PORTS; m++) port_owner[m] = -1;
  endtask

  task automatic link_came_up();
    if (link_low_cycles < 16) begin
      fail($sformatf("ret_link_up low for %0d cycles, fewer than 16", link_low_cycles));
    end
    for (int n = 0; n < SLICES; n++) begin
      if (slice_ready[n]) fail($sformatf("slice%0d_ready high in the first cycle after the core reset", n));
    end
    ready_watch = 8;
    ready_seen = 8'd0;
    link_down_expected = 1'b0;
    net_up = 1'b1;
    for (int m = 0; m < PORTS; m++) begin
      net_held[m] = 0;
      net_to_send[m] = net_depth[m];
      net_release[m].delete();
      net_last_pulse[m] = cycle;
      flit_count[m] = 32'd0;
    end
    for (int n = 0; n < SLICES; n++) sector_count[n] = 32'd0;
    owned_ports = 4'd0;
    overflow_expect = 4'd0;
    control_now = 8'hFF;
    control_allow = 8'hFF;
    class_now = 4'hF;
    max_flits_now = 10;
    max_flits_old = 10;
  endtask

  function automatic bit max_flits_changing();
    return max_flits_busy && (max_flits_change_cycle > cycle || cycle - max_flits_change_cycle < MAX_FLITS_GRACE);
  endfunction

  function automatic int packet_flit_limit();
    if (max_flits_changing() && max_flits_old > max_flits_now) return max_flits_old;
    return max_flits_now;
  endfunction

  function automatic int packet_flit_limit_low();
    if (max_flits_changing() && max_flits_old < max_flits_now) return max_flits_old;
    return max_flits_now;
  endfunction

  // The next sector of the slice must have joined the packet if it had the
  // same port, was ready when the last flit was built and fitted the limit.
  task automatic check_packet_end(int m, int slots);
    int source;
    int next;
    int start_flit;
    source = packet_src[m];
    next = packet_last_order[m] + 1;
    if (packet_last_order[m] < 0 || next >= arrival_port[source].size()) return;
    start_flit = slots < 4 ? packet_flits[m] : packet_flits[m] + 1;
    if (arrival_port[source][next] == m && start_flit <= packet_limit_low[m]
        && arrival_cycle[source][next] + READY_CYCLES <= cycle) begin
      fail($sformatf("port %0d packet from slice %0d ends although its next sector, taken at cycle %0d, could start in flit %0d",
                     m, source, arrival_cycle[source][next], start_flit));
    end
  endtask

  task automatic take_flit(int m);
    logic [267:0] record;
    logic [63:0] slot;
    int slots;
    int code;
    int source;
    if (!link_now) begin
      if (cycle - link_down_cycle > RESET_ENTRY_CYCLES) fail($sformatf("flit on port %0d while ret_link_up is low", m));
      return;
    end
    if ($isunknown({ret_last[m], ret_src[m], ret_slots[m]})) begin
      fail($sformatf("port %0d flit with unknown last, src or slots", m));
      return;
    end
    if (trace) $display("%0d flit port %0d src %0d last %0d slots %0d %h", cycle, m, ret_src[m], ret_last[m], ret_slots[m], ret_flit[m]);
    flit_count[m] = flit_count[m] + 32'd1;
    flit_total[m]++;
    owned_ports[m] = 1'b1;
    port_owner[m] = int'(ret_src[m]);

    // network buffer and credit
    if (net_held[m] <= 0) begin
      fail($sformatf("flit on port %0d without a credit", m));
    end else begin
      net_held[m]--;
    end
    net_release[m].push_back(cycle + 1 + net_turnaround[m]);
    if (credit_probe[m]) begin
      credit_probe[m] = 1'b0;
      credit_latency_samples++;
      credit_latency_last[m] = cycle - credit_probe_cycle[m];
      if (cycle - credit_probe_cycle[m] > credit_latency_max) credit_latency_max = cycle - credit_probe_cycle[m];
      $display("credit latency port %0d: %0d cycles", m, cycle - credit_probe_cycle[m]);
    end

    // packet rules
    slots = int'(ret_slots[m]);
    if (slots < 1 || slots > 4) begin
      fail($sformatf("port %0d flit with %0d slots", m, slots));
      return;
    end
    if (slots < 4 && (ret_flit[m] >> (64 * slots)) != '0) begin
      fail($sformatf("port %0d flit bits above slot %0d are not zero", m, slots - 1));
    end
    if (!packet_open[m]) begin
      packet_open[m] = 1'b1;
      packet_src[m] = int'(ret_src[m]);
      packet_flits[m] = 0;
      packet_sectors[m] = 0;
      packet_first_cycle[m] = cycle;
      packet_limit[m] = packet_flit_limit();
      packet_limit_low[m] = packet_flit_limit_low();
      packet_last_order[m] = -1;
    end else if (int'(ret_src[m]) != packet_src[m]) begin
      fail($sformatf("port %0d packet from slice %0d interleaved with a flit from slice %0d", m, packet_src[m], ret_src[m]));
    end
    packet_flits[m]++;
    if (!ret_last[m] && slots != 4) begin
      fail($sformatf("port %0d flit %0d of a packet has %0d slots and is not the last", m, packet_flits[m], slots));
    end

    // the reference model's packing
    source = int'(ret_src[m]);
    if (exact_on[source]) begin
      record = flit_record(exact_file[source], exact_index[source]);
      if (record[267:264] != 4'(m) || record[260] != ret_last[m] || record[259:256] != 4'(slots) || record[255:0] != ret_flit[m]) begin
        exact_misses[source]++;
        fail($sformatf("slice %0d flit %0d on port %0d differs from the reference model: last %0d slots %0d, expected last %0d slots %0d%s",
                       source, exact_index[source], m, ret_last[m], slots, record[260], record[259:256],
                       record[255:0] != ret_flit[m] ? ", slot contents differ" : ""));
      end
      exact_index[source]++;
      if (exact_index[source] >= flit_record_count(exact_file[source])) exact_on[source] = 1'b0;
    end

    // slots to sectors
    for (int s = 0; s < slots; s++) begin
      slot = ret_flit[m][64 * s +: 64];
      if (!sector_open[m]) begin
        code = int'(slot[4:2]);
        if (code > 4) begin
          fail($sformatf("port %0d header slot with class code %0d", m, code));
          code = 4;
        end
        if (slot[1:0] != 2'(m)) begin
          fail($sformatf("port %0d carries a sector for port %0d", m, slot[1:0]));
        end
        if (packet_flits[m] > packet_limit[m]) begin
          fail($sformatf("port %0d sector starts in flit %0d of a packet, above MAX_FLITS %0d", m, packet_flits[m], packet_limit[m]));
        end
        sector_open[m] = 1'b1;
        sector_header[m] = slot;
        sector_units_left[m] = code;
        sector_unit_index[m] = 0;
        sector_units[m] = '0;
        sector_first_cycle[m] = cycle;
      end else begin
        sector_units[m][64 * sector_unit_index[m] +: 64] = slot;
        sector_unit_index[m]++;
        sector_units_left[m]--;
      end
      if (sector_units_left[m] == 0) begin
        sector_open[m] = 1'b0;
        packet_sectors[m]++;
        check_sector(m);
      end
    end
    if (ret_last[m]) begin
      if (sector_open[m]) begin
        fail($sformatf("port %0d packet ends inside a sector", m));
        sector_open[m] = 1'b0;
      end
      check_packet_end(m, slots);
      packet_log[m].push_back('{src: packet_src[m], flits: packet_flits[m], sectors: packet_sectors[m],
                                first_cycle: packet_first_cycle[m], last_cycle: cycle, last_slots: slots});
      packet_open[m] = 1'b0;
    end
  endtask

  task automatic check_sector(int m);
    sector_t entry;
    logic [2:0] code;
    logic [2:0] code_old;
    logic [2:0] code_new;
    int queue;
    queue = packet_src[m] * PORTS + m;
    code = sector_header[m][4:2];
    if (expected[queue].size() == 0) begin
      fail($sformatf("port %0d unexpected sector from slice %0d, header slot %h", m, packet_src[m], sector_header[m]));
      return;
    end
    entry = expected[queue].pop_front();
    packet_last_order[m] = entry.order;
    if (sector_header[m] != {entry.header[63:5], code, entry.header[1:0]}) begin
      fail($sformatf("port %0d slice %0d header slot %h, expected %h with class code in 4:2 (sector order or header)",
                     m, packet_src[m], sector_header[m], {entry.header[63:5], 3'd0, entry.header[1:0]}));
      return;
    end
    code_old = classify(entry.data, entry.enable_old);
    code_new = classify(entry.data, entry.enable_new);
    if (code != code_old && code != code_new) begin
      fail($sformatf("port %0d slice %0d header %h class %0d, expected %0d (CLASS_ENABLE %h) or %0d (CLASS_ENABLE %h)",
                     m, packet_src[m], sector_header[m], code, code_old, entry.enable_old, code_new, entry.enable_new));
      return;
    end
    if (sector_units[m] != units_for(entry.data, code)) begin
      fail($sformatf("port %0d slice %0d header %h class %0d units %h, expected %h",
                     m, packet_src[m], sector_header[m], code, sector_units[m], units_for(entry.data, code)));
    end
    if (entry.measure) begin
      sector_latency[packet_src[m]] = sector_first_cycle[m] - entry.transfer_cycle;
      latency_log[packet_src[m]].push_back(sector_latency[packet_src[m]]);
      if (sector_latency[packet_src[m]] > measured_worst) measured_worst = sector_latency[packet_src[m]];
      if (sector_latency[packet_src[m]] > lock_worst[entry.lock_state]) lock_worst[entry.lock_state] = sector_latency[packet_src[m]];
      lock_sectors[entry.lock_state]++;
      measured_open[packet_src[m]]--;
    end
  endtask

  task automatic drive_credits();
    bit pulse;
    for (int m = 0; m < PORTS; m++) begin
      pulse = 1'b0;
      if (net_up) begin
        if (net_release[m].size() > 0 && net_release[m][0] <= cycle && $urandom_range(99) < net_drain_pct[m]) begin
          void'(net_release[m].pop_front());
          net_to_send[m]++;
        end
        if (net_force[m] || net_force_at[m] == cycle + 1) begin
          net_force[m] = 1'b0;
          net_force_at[m] = -1;
          pulse = 1'b1;
          credit_probe[m] = 1'b1;
          credit_probe_cycle[m] = cycle + 1;
        end else if (net_extra[m] > 0) begin
          net_extra[m]--;
          pulse = 1'b1;
        end else if (net_to_send[m] > 0 && !net_hold[m] && cycle - net_last_pulse[m] >= net_pace[m]) begin
          net_to_send[m]--;
          pulse = 1'b1;
        end
        if (pulse) begin
          net_held[m]++;
          net_last_pulse[m] = cycle;
        end
      end else if (net_stray_left[m] > 0) begin
        net_stray_left[m]--;
        pulse = 1'b1;
      end else if (net_early) begin
        pulse = 1'b1;
      end
      ret_credit[m] = pulse;
    end
  endtask

  function automatic int next_port(int n);
    int port;
    case (port_mode[n])
      PORT_RANDOM_RUNS: begin
        if (port_run_left[n] <= 0) begin
          port_current[n] = $urandom_range(PORTS - 1);
          port_run_left[n] = $urandom_range(8, 1);
        end
        port_run_left[n]--;
        port = port_current[n];
      end
      PORT_CYCLE: begin
        port = port_current[n];
        port_current[n] = (port_current[n] + 1) % PORTS;
      end
      PORT_SCRIPT: begin
        if (port_script[n].size() > 0) port = port_script[n].pop_front();
        else port = port_fixed[n];
      end
      default: port = port_fixed[n];
    endcase
    return port;
  endfunction

  task automatic make_offer(int n);
    logic [703:0] record;
    logic [63:0] header;
    int port;
    header = {3'(n), 20'(sequence_number[n]), 36'({$urandom, $urandom}), 5'd0};
    if (header_junk) header[4:2] = 3'($urandom);
    sequence_number[n]++;
    case (source_mode[n])
      SOURCE_RANDOM_FILE: begin
        record = random_mem[source_index[n] % random_count];
        offer_data[n] = record[639:384];
      end
      SOURCE_DIRECTED_FILE: begin
        record = directed_mem[source_index[n] % directed_count];
        offer_data[n] = record[639:384];
        header[4:2] = record[644:642];
      end
      SOURCE_RAW_STREAM, SOURCE_MIXED_STREAM: begin
        record = source_mode[n] == SOURCE_RAW_STREAM ? raw_stream_mem[source_index[n] % raw_stream_count]
                                                     : mixed_stream_mem[source_index[n] % mixed_stream_count];
        offer_data[n] = record[639:384];
        header = record[703:640];
      end
      default: offer_data[n] = generate_sector(class_script[n].size() > 0 ? class_script[n].pop_front() : source_class[n]);
    endcase
    source_index[n] += source_stride[n];
    if (source_mode[n] != SOURCE_RAW_STREAM && source_mode[n] != SOURCE_MIXED_STREAM) begin
      port = next_port(n);
      header[1:0] = 2'(port);
    end
    offer_header[n] = header;
    offer_measure[n] = measure_request[n] || measure_all[n];
    measure_request[n] = 1'b0;
    have_offer[n] = 1'b1;
    if (source_remaining[n] > 0) source_remaining[n]--;
  endtask

  task automatic accept(int n);
    sector_t entry;
    int port;
    if (!control_allow[n]) fail($sformatf("slice %0d transfer while its partition is disabled", n));
    have_offer[n] = 1'b0;
    if (!link_now || !transfer_link[n]) begin
      if (cycle - link_down_cycle > RESET_ENTRY_CYCLES) begin
        fail($sformatf("slice %0d transfer while its partition is in reset", n));
      end
      lost_sectors++;
      return;
    end
    port = int'(slice_header[n][1:0]);
    if (trace) $display("%0d transfer slice %0d header %h data %h", cycle, n, slice_header[n], slice_data[n]);

    // A measured sector counts under the lock state that its port's last
    // flit shows at its transfer, or under that of the measured sectors
    // still in flight before it, so a whole case keeps the state it began in.
    if (pin_measure[n]) begin
      if (measured_open[n] == 0) begin
        measured_lock[n] = port_owner[port] < 0 ? LOCK_FREE : port_owner[port] == n ? LOCK_HELD : LOCK_OTHER;
      end
      measured_open[n]++;
    end

    entry.header = slice_header[n];
    entry.data = slice_data[n];
    entry.enable_old = class_now;
    entry.enable_new = class_window ? class_pending : class_now;
    entry.measure = pin_measure[n];
    entry.lock_state = measured_lock[n];
    entry.transfer_cycle = cycle;
    entry.order = arrival_port[n].size();
    arrival_port[n].push_back(port);
    arrival_cycle[n].push_back(cycle);
    expected[n * PORTS + port].push_back(entry);
    sector_count[n] = sector_count[n] + 32'd1;
    sector_total[n]++;
    if (rate_window) rate_window_sectors[n]++;
    if (gap_script[n].size() > 0) source_start[n] = cycle + gap_script[n].pop_front();
  endtask

  task automatic drive_slices();
    bit valid;
    if (rate_window) rate_window_cycles++;
    for (int n = 0; n < SLICES; n++) begin
      if (transfer_pending[n]) accept(n);
      transfer_pending[n] = 1'b0;
      if (source_mode[n] != SOURCE_IDLE && !have_offer[n] && source_remaining[n] != 0) make_offer(n);
      valid = source_mode[n] != SOURCE_IDLE && have_offer[n] && $urandom_range(99) < source_valid_pct[n]
        && cycle + 1 >= source_start[n];
      slice_valid[n] = valid;
      slice_header[n] = offer_header[n];
      slice_data[n] = offer_data[n];
      pin_measure[n] = offer_measure[n];
      transfer_pending[n] = valid && slice_ready[n] === 1'b1;
      transfer_link[n] = link_now;
    end
  endtask

  // register port monitor

  always @(posedge reg_clk) begin
    reg_req_at_edge = reg_req;
    reg_rst_at_edge = reg_rst_n;
  end

  always @(negedge reg_clk) begin
    if (reg_checks_on) check_register_port();
  end

  task automatic check_register_port();
    if (!reg_rst_at_edge) begin
      reg_reset_cycles++;
      reg_since_reset = 0;
    end else begin
      reg_reset_cycles = 0;
      reg_since_reset++;
    end
    if ($isunknown(reg_ack)) fail("reg_ack unknown");
    if (reg_reset_cycles > 3 && reg_ack) fail("reg_ack high while reg_rst_n is low");
    if (reg_since_reset > 3) begin
      if (reg_ack && !reg_ack_previous && !reg_req_at_edge) fail("reg_ack rose without a request");
      if (!reg_ack && reg_ack_previous && reg_req_at_edge) fail("reg_ack fell while reg_req is high");
      if (!reg_ack && reg_rdata != 32'd0) fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (reg_ack && reg_current_write && reg_rdata != 32'd0) fail($sformatf("reg_rdata %h after a write", reg_rdata));
      if (reg_ack && reg_ack_previous && reg_rdata != reg_rdata_previous) fail("reg_rdata changed while reg_ack is high");
    end
    reg_ack_previous = reg_ack;
    reg_rdata_previous = reg_rdata;
  endtask

  // register access

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_current_write = write;
    reg_req = 1'b1;
    waited = 0;
    rdata = 32'd0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    // address, data and direction are free once the acknowledge is seen
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stays high after the %s of address %h", write ? "write" : "read", address));
        break;
      end
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, 32'd0, rdata);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    register_access(1'b1, address, wdata, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    register_read(address, rdata);
    if (rdata !== value) fail($sformatf("%s: address %h reads %h, expected %h", what, address, rdata, value));
  endtask

  task automatic write_control(input logic [7:0] value);
    control_allow = control_now | value;
    register_write(ADDR_CONTROL, {24'd0, value});
    control_now = value;
    control_allow = value;
  endtask

  // Sectors taken shortly before the request or before its acknowledge may
  // be classified with either value.
  task automatic write_class_enable(input logic [3:0] value);
    class_pending = value;
    class_window = 1'b1;
    for (int q = 0; q < SLICES * PORTS; q++) begin
      for (int i = 0; i < expected[q].size(); i++) begin
        if (expected[q][i].transfer_cycle >= cycle - 12) expected[q][i].enable_new = value;
      end
    end
    register_write(ADDR_CLASS_ENABLE, {28'd0, value});
    class_now = value;
    class_window = 1'b0;
  endtask

  // A packet open in traffic at the write may use either limit.
  task automatic write_max_flits(input logic [31:0] value);
    max_flits_busy = traffic_pending();
    max_flits_old = max_flits_now;
    max_flits_now = value[3:0] == 4'd0 ? 1 : int'(value[3:0]);
    max_flits_change_cycle = cycle + 1000000;
    register_write(ADDR_MAX_FLITS, value);
    max_flits_change_cycle = cycle;
  endtask

  // sequencing tasks

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_pending();
    for (int q = 0; q < SLICES * PORTS; q++) begin
      if (expected[q].size() > 0) return 1'b1;
    end
    for (int n = 0; n < SLICES; n++) begin
      if (source_mode[n] != SOURCE_IDLE && source_remaining[n] != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int pending_sectors();
    int count;
    count = 0;
    for (int q = 0; q < SLICES * PORTS; q++) count += expected[q].size();
    return count;
  endfunction

  task automatic start_source(int n, int mode, int count, int port, int valid_pct, int class_code = GENERATED_MIXED,
                              int which_port_mode = PORT_FIXED);
    source_mode[n] = mode;
    source_remaining[n] = count;
    port_fixed[n] = port;
    port_current[n] = port;
    port_mode[n] = which_port_mode;
    port_run_left[n] = 0;
    source_valid_pct[n] = valid_pct;
    source_class[n] = class_code;
    source_index[n] = mode == SOURCE_RANDOM_FILE ? n * 61 : 0;
    source_stride[n] = 1;
    source_start[n] = 0;
    gap_script[n].delete();
    have_offer[n] = 1'b0;
  endtask

  task automatic stop_source(int n);
    source_mode[n] = SOURCE_IDLE;
    have_offer[n] = 1'b0;
  endtask

  function automatic bit source_done(int n);
    return source_mode[n] == SOURCE_IDLE || (source_remaining[n] == 0 && !have_offer[n]);
  endfunction

  task automatic wait_sources_done(int limit);
    int waited;
    bit done;
    waited = 0;
    forever begin
      done = 1'b1;
      for (int n = 0; n < SLICES; n++) if (!source_done(n)) done = 1'b0;
      if (done) break;
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail("slices could not deliver their sectors in time");
        break;
      end
    end
  endtask

  // Stops the slices and waits until every accepted sector has left and the
  // network has returned its credits, so that counters can be compared.
  task automatic drain(int limit = 3000);
    int waited;
    bit busy;
    for (int n = 0; n < SLICES; n++) stop_source(n);
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b0;
    waited = 0;
    forever begin
      cycles(1);
      busy = pending_sectors() > 0;
      for (int m = 0; m < PORTS; m++) begin
        if (packet_open[m] || net_release[m].size() > 0 || net_to_send[m] > 0) busy = 1'b1;
      end
      if (!busy) break;
      waited++;
      if (waited > limit) begin
        for (int q = 0; q < SLICES * PORTS; q++) begin
          if (expected[q].size() > 0) begin
            $display("slice %0d port %0d: %0d sectors not delivered", q / PORTS, q % PORTS, expected[q].size());
          end
        end
        fail("sectors not delivered, the block is stuck");
        break;
      end
    end
    cycles(24);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] expected_credits;
    expect_register(ADDR_STATUS, {20'd0, owned_ports, 8'hFF}, {what, ", STATUS"});
    expect_register(ADDR_CREDIT_OVERFLOW, {28'd0, overflow_expect}, {what, ", CREDIT_OVERFLOW"});
    for (int m = 0; m < PORTS; m++) begin
      expected_credits = net_held[m];
      if (owned_ports[m]) expected_credits = expected_credits > CREDIT_WINDOW ? expected_credits - CREDIT_WINDOW : 0;
      if (expected_credits > COUNTER_MAX) expected_credits = COUNTER_MAX;
      expect_register(ADDR_CREDIT_COUNT + 8'(m), expected_credits, $sformatf("%s, CREDIT_COUNT port %0d", what, m));
    end
    for (int n = 0; n < SLICES; n++) begin
      expect_register(ADDR_SECTOR_COUNT + 8'(n), sector_count[n], $sformatf("%s, SECTOR_COUNT slice %0d", what, n));
    end
    for (int m = 0; m < PORTS; m++) begin
      expect_register(ADDR_FLIT_COUNT + 8'(m), flit_count[m], $sformatf("%s, FLIT_COUNT port %0d", what, m));
    end
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!(link_now && link_previous)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail("ret_link_up does not rise after the core reset");
        break;
      end
    end
  endtask

  // Asserts rst_n a quarter period after a falling edge of clk, so that
  // the next rising edge is the first one to see it.
  task automatic core_reset(int low_cycles, int stray_cycles = 0);
    @(negedge clk);
    #(period_ns * 0.25);
    link_down_expected = 1'b1;
    net_stray_cycles = stray_cycles;
    reset_fall_cycle = cycle;
    reset_check_pending = 1'b1;
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    wait_link_up(200);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_down_expected = 1'b1;
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_checks_on = 1'b1;
    repeat (2) @(negedge reg_clk);
    #0.7;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    wait_link_up(200);
    $asserton;
    cycles(4);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d sectors accepted, %0d flits, %0d lost to resets, %0d cycles",
               test_name, sector_total.sum(), flit_total.sum(), lost_sectors, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s with %0d errors", test_name, errors);
      $fatal(1, "run %s failed", test_name);
    end
    $finish;
  endtask

  task automatic figure(input string name, input int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // runs

  task automatic run_workload();
    real start_ns;
    int start_sectors;
    int start_cycle;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 12 + 4 * m;
      net_turnaround[m] = m;
      net_drain_pct[m] = 90;
    end
    power_up();
    header_junk = 1'b1;
    for (int n = 0; n < SLICES; n++) begin
      start_source(n, n % 2 == 0 ? SOURCE_RANDOM_FILE : SOURCE_GENERATED, -1, 0, 85, GENERATED_MIXED, PORT_RANDOM_RUNS);
    end
    cycles(100);
    start_ns = $realtime;
    start_cycle = cycle;
    start_sectors = sector_total.sum();
    cycles(3000);
    figure("workload_start_ns", $rtoi(start_ns));
    figure("workload_end_ns", $rtoi($realtime));
    $display("workload: %0d sectors in %0d cycles on eight slices", sector_total.sum() - start_sectors, cycle - start_cycle);
    drain();
    check_counters("after the workload");
  endtask

  task automatic run_classes();
    logic [3:0] enables [16] = '{4'hF, 4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'h3, 4'hC, 4'h6, 4'h9, 4'h7, 4'hE, 4'hB, 4'hD};
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 16;
      net_turnaround[m] = 1;
      net_drain_pct[m] = 100;
    end
    power_up();

    // every class under every enable, quiescent changes
    foreach (enables[k]) begin
      write_class_enable(enables[k]);
      for (int n = 0; n < SLICES; n++) begin
        start_source(n, SOURCE_DIRECTED_FILE, (directed_count + SLICES - 1 - n) / SLICES, n % PORTS, 100);
        source_index[n] = n;
        source_stride[n] = SLICES;
      end
      wait_sources_done(400);
      drain(1000);
    end

    // enables changed in traffic
    header_junk = 1'b1;
    for (int n = 0; n < SLICES; n++) begin
      start_source(n, SOURCE_RANDOM_FILE, -1, n % PORTS, 90, GENERATED_MIXED, PORT_RANDOM_RUNS);
    end
    foreach (enables[k]) begin
      if (k % 2 == 1) begin
        cycles(60);
        write_class_enable(enables[k]);
      end
    end
    cycles(60);
    write_class_enable(4'hF);
    drain();
    check_counters("after the class runs");
  endtask

  task automatic open_rate_window();
    rate_window_cycles = 0;
    for (int n = 0; n < SLICES; n++) rate_window_sectors[n] = 0;
    rate_window = 1'b1;
  endtask

  // Each block ends with the first sector of the next, so every flit's end is
  // known from the head window once that sector arrives.
  task automatic script_zero_blocks(int n, int sectors);
    int port;
    port_script[n].delete();
    class_script[n].delete();
    port = 0;
    while (class_script[n].size() < sectors) begin
      port = (port + 1) % PORTS;
      repeat ($urandom_range(4, 1)) begin
        port_script[n].push_back(port);
        class_script[n].push_back(0);
      end
    end
  endtask

  task automatic run_rate();
    int n;
    int rate;
    int worst;
    int cycling_worst;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 6;
      net_turnaround[m] = 0;
      net_drain_pct[m] = 100;
    end
    power_up();

    // one partition per free port, delta16 streams on even slices and delta8 streams on odd ones
    worst = 100;
    for (int group = 0; group < 2; group++) begin
      for (int k = 0; k < PORTS; k++) begin
        n = group * PORTS + k;
        start_source(n, SOURCE_GENERATED, -1, k, 100, n % 2 == 0 ? 3 : 2);
      end
      cycles(200);
      open_rate_window();
      cycles(600);
      rate_window = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        n = group * PORTS + k;
        rate = 100 * rate_window_sectors[n] / rate_window_cycles;
        $display("rate: slice %0d %s stream on port %0d, %0d sectors in %0d cycles with six credits",
                 n, n % 2 == 0 ? "delta16" : "delta8", k, rate_window_sectors[n], rate_window_cycles);
        if (rate < worst) worst = rate;
      end
      drain();
    end
    figure("sector_rate_pct", worst);
    if (worst < 100) fail($sformatf("sector rate %0d per 100 cycles, below the target of 100", worst));

    // a lone slice cycling through four free ports
    cycling_worst = 100;
    for (n = 0; n < SLICES; n++) begin
      start_source(n, SOURCE_GENERATED, -1, 0, 100, 3, PORT_CYCLE);
      cycles(60);
      open_rate_window();
      cycles(200);
      rate_window = 1'b0;
      rate = 100 * rate_window_sectors[n] / rate_window_cycles;
      if (rate < cycling_worst) cycling_worst = rate;
      drain(500);
    end
    $display("rate: %0d sectors per 100 cycles from a lone slice cycling through the ports", cycling_worst);
    if (cycling_worst < 100) fail($sformatf("a lone slice cycling through free ports is taken at %0d per 100 cycles", cycling_worst));

    // a lone slice sending zero sectors in blocks of one to four, each block to the next port
    cycling_worst = 100;
    for (n = 0; n < SLICES; n++) begin
      script_zero_blocks(n, 300);
      start_source(n, SOURCE_GENERATED, class_script[n].size(), 0, 100, 0, PORT_SCRIPT);
      cycles(60);
      open_rate_window();
      cycles(200);
      rate_window = 1'b0;
      rate = 100 * rate_window_sectors[n] / rate_window_cycles;
      if (rate < cycling_worst) cycling_worst = rate;
      drain(500);
      port_script[n].delete();
      class_script[n].delete();
    end
    $display("rate: %0d sectors per 100 cycles from a lone slice sending blocks of zero sectors to the ports in turn", cycling_worst);
    if (cycling_worst < 100) fail($sformatf("blocks of zero sectors to the ports in turn are taken at %0d per 100 cycles", cycling_worst));
    check_counters("after the rate streams");
  endtask

  task automatic measure_one(int n, int port, int class_code, string what);
    sector_latency[n] = -1;
    measure_request[n] = 1'b1;
    start_source(n, SOURCE_GENERATED, 1, port, 100, class_code);
    cycles(50);
    if (sector_latency[n] < 0) fail($sformatf("no latency measured for slice %0d", n));
    else $display("sector latency slice %0d port %0d, %s: %0d cycles", n, port, what, sector_latency[n]);
  endtask

  function automatic string class_name(int code);
    case (code)
      0: return "zero";
      1: return "constant";
      2: return "delta8";
      3: return "delta16";
      4: return "raw";
      default: return "no";
    endcase
  endfunction

  function automatic string lock_name(int state);
    case (state)
      LOCK_HELD: return "held";
      LOCK_FREE: return "free";
      default: return "held by another idle partition";
    endcase
  endfunction

  function automatic string counted(int count, string noun);
    if (count == 1) return $sformatf("%0d %s", count, noun);
    return $sformatf("%0d %ss", count, noun);
  endfunction

  function automatic string pair_text(pair_t pair);
    if (pair.second_class == NO_SECTOR) return "alone";
    if (pair.other_port != 0) return $sformatf("with a %s sector to another port %0d cycles later", class_name(pair.second_class), pair.gap);
    return $sformatf("with a %s sector to its port %0d cycles later", class_name(pair.second_class), pair.gap);
  endfunction

  function automatic bit slice_busy(int n);
    for (int m = 0; m < PORTS; m++) begin
      if (expected[n * PORTS + m].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sends one sector, or two with the second taken exactly gap edges after
  // the first, waits until both have left and returns the first one's
  // latency to its first flit.
  task automatic send_pair(int n, int first_port, int first_class, int second_port, int second_class, int gap,
                           bit measure, output int latency);
    int first;
    int count;
    int waited;
    count = second_class == NO_SECTOR ? 1 : 2;
    first = arrival_cycle[n].size();
    class_script[n].delete();
    port_script[n].delete();
    class_script[n].push_back(first_class);
    port_script[n].push_back(first_port);
    if (count == 2) begin
      class_script[n].push_back(second_class);
      port_script[n].push_back(second_port);
    end
    sector_latency[n] = -1;
    measure_request[n] = measure;
    start_source(n, SOURCE_GENERATED, count, first_port, 100, first_class, PORT_SCRIPT);
    if (count == 2) gap_script[n].push_back(gap);
    source_start[n] = cycle + 2;
    waited = 0;
    while ((arrival_cycle[n].size() < first + count || slice_busy(n)) && waited < 100) begin
      cycles(1);
      waited++;
    end
    latency = sector_latency[n];
    if (arrival_cycle[n].size() < first + count || slice_busy(n) || (measure && latency < 0)) begin
      fail($sformatf("slice %0d: a %s sector to port %0d and a %s sector %0d cycles later are not sent within 100 cycles",
                     n, class_name(first_class), first_port, class_name(second_class), gap));
    end else if (count == 2 && arrival_cycle[n][first + 1] - arrival_cycle[n][first] != gap) begin
      fail($sformatf("slice %0d took its second sector %0d cycles after the first, not %0d",
                     n, arrival_cycle[n][first + 1] - arrival_cycle[n][first], gap));
    end
  endtask

  // every first class alone, then with every second class, gap and port
  function automatic void add_pair_jobs(int state, int first_gap, int last_gap);
    for (int first_class = 0; first_class < 5; first_class++) begin
      pair_jobs.push_back('{state: state, first_class: first_class, second_class: NO_SECTOR, gap: 0, other_port: 0,
                            latency: -1});
      for (int second_class = 0; second_class < 5; second_class++) begin
        for (int gap = first_gap; gap <= last_gap; gap++) begin
          for (int other_port = 0; other_port < 2; other_port++) begin
            pair_jobs.push_back('{state: state, first_class: first_class, second_class: second_class, gap: gap,
                                  other_port: other_port, latency: -1});
          end
        end
      end
    end
  endfunction

  function automatic bit buffers_out(int port, int count);
    for (int m = port; m < port + count; m++) begin
      if (net_held[m] < net_depth[m]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // every buffer of the two ports, or of one, back in the block
  task automatic wait_buffers(int port, int count = 2);
    int waited;
    waited = 0;
    while (buffers_out(port, count) && waited < 40) begin
      cycles(1);
      waited++;
    end
    if (waited >= 40) fail($sformatf("the network does not return its buffers on ports %0d to %0d", port, port + count - 1));
  endtask

  // Lane L sends from slice L on ports 2L and 2L + 1. Slice L + 4 is the
  // other partition, which takes both locks before each pair in LOCK_OTHER.
  task automatic pair_in_lane(int lane, pair_t job, output int latency);
    int ignored;
    int port;
    port = 2 * lane;
    if (job.state == LOCK_OTHER) begin
      send_pair(lane + 4, port, 3, port + 1, 3, 1, 1'b0, ignored);
      cycles(4);
    end
    wait_buffers(port);
    send_pair(lane, port, job.first_class, port + job.other_port, job.second_class, job.gap, 1'b1, latency);
    cycles(4);
  endtask

  task automatic sweep_pairs(int state);
    pair_t job [PAIR_LANES];
    int latency [PAIR_LANES];
    int ignored [PAIR_LANES];
    pair_jobs.delete();
    add_pair_jobs(state, 1, 9);

    // each lane's slice takes both of its ports
    if (state == LOCK_HELD) begin
      fork
        send_pair(0, 0, 3, 1, 3, 1, 1'b0, ignored[0]);
        send_pair(1, 2, 3, 3, 3, 1, 1'b0, ignored[1]);
      join
      cycles(4);
    end

    for (int k = 0; k < pair_jobs.size(); k += PAIR_LANES) begin
      if (state == LOCK_FREE) begin
        core_reset(2);
        cycles(12);
      end
      job[0] = pair_jobs[k];
      job[1] = pair_jobs[k + 1 < pair_jobs.size() ? k + 1 : k];
      latency[0] = -1;
      latency[1] = -1;
      fork
        pair_in_lane(0, job[0], latency[0]);
        if (k + 1 < pair_jobs.size()) pair_in_lane(1, job[1], latency[1]);
      join
      job[0].latency = latency[0];
      job[1].latency = latency[1];
      pair_results.push_back(job[0]);
      if (k + 1 < pair_jobs.size()) pair_results.push_back(job[1]);
    end
  endtask

  function automatic int pair_alone(int state, int first_class);
    foreach (pair_results[k]) begin
      if (pair_results[k].state == state && pair_results[k].first_class == first_class
          && pair_results[k].second_class == NO_SECTOR) begin
        return pair_results[k].latency;
      end
    end
    return -1;
  endfunction

  task automatic report_pairs();
    int worst [3][5];
    string text [3][5];
    pair_t pair;
    for (int state = 0; state < 3; state++) begin
      for (int first_class = 0; first_class < 5; first_class++) worst[state][first_class] = -1;
    end
    foreach (pair_results[k]) begin
      pair = pair_results[k];
      if (pair.second_class != NO_SECTOR && pair.latency > worst[pair.state][pair.first_class]) begin
        worst[pair.state][pair.first_class] = pair.latency;
        text[pair.state][pair.first_class] = pair_text(pair);
      end
    end
    for (int state = 0; state < 3; state++) begin
      for (int first_class = 0; first_class < 5; first_class++) begin
        $display("sector pairs, lock %s, %s sector first: %0d cycles alone, at most %0d in a pair (%s)", lock_name(state),
                 class_name(first_class), pair_alone(state, first_class), worst[state][first_class], text[state][first_class]);
      end
    end
  endtask

  // case a: the next sector goes to another owned port 2 or 3 cycles later
  task automatic check_another_port();
    int alone;
    pair_t pair;
    foreach (pair_results[k]) begin
      pair = pair_results[k];
      if (pair.state != LOCK_HELD || pair.second_class == NO_SECTOR || pair.other_port == 0 || pair.gap < 2 || pair.gap > 3) continue;
      alone = pair_alone(LOCK_HELD, pair.first_class);
      $display("case a, lock held: first flit of a %s sector at t+%0d %s, t+%0d alone", class_name(pair.first_class),
               pair.latency, pair_text(pair), alone);
      if (pair.latency != alone || alone > (pair.first_class == 0 ? 7 : 8)) begin
        fail($sformatf("case a, lock held: first flit of a %s sector at t+%0d %s, expected t+%0d as alone, at most t+%0d",
                       class_name(pair.first_class), pair.latency, pair_text(pair), alone, pair.first_class == 0 ? 7 : 8));
      end
    end
  endtask

  // case b: the next sector goes to the same port 1 to 6 cycles later
  task automatic check_same_port();
    int bound;
    pair_t pair;
    foreach (pair_results[k]) begin
      pair = pair_results[k];
      if (pair.state != LOCK_HELD || pair.second_class == NO_SECTOR || pair.other_port != 0 || pair.gap > 6) continue;
      bound = pair.first_class == 0 ? 9 : 10;
      $display("case b, lock held: first flit of a %s sector at t+%0d %s", class_name(pair.first_class), pair.latency,
               pair_text(pair));
      if (pair.latency > bound) begin
        fail($sformatf("case b, lock held: first flit of a %s sector at t+%0d %s, after t+%0d",
                       class_name(pair.first_class), pair.latency, pair_text(pair), bound));
      end
    end
  endtask

  // case c: another idle partition holds the lock and the next sector comes 7 to 9 cycles later
  task automatic check_idle_owner();
    pair_t pair;
    foreach (pair_results[k]) begin
      pair = pair_results[k];
      if (pair.state != LOCK_OTHER || pair.second_class == NO_SECTOR || pair.gap < 7) continue;
      $display("case c, lock held by another idle partition: first flit of a %s sector at t+%0d %s",
               class_name(pair.first_class), pair.latency, pair_text(pair));
      if (pair.latency > 14) begin
        fail($sformatf("case c, lock held by another idle partition: first flit of a %s sector at t+%0d %s, after t+14",
                       class_name(pair.first_class), pair.latency, pair_text(pair)));
      end
    end
  endtask

  // Every pair keeps the bound of its lock state: with the lock held 8 cycles
  // alone and 10 in a pair, one less for a zero sector, 10 from a free port
  // and 14 from a port that another idle partition holds.
  task automatic check_pair_bounds();
    int bound;
    pair_t pair;
    foreach (pair_results[k]) begin
      pair = pair_results[k];
      case (pair.state)
        LOCK_HELD: bound = (pair.second_class == NO_SECTOR ? 8 : 10) - (pair.first_class == 0 ? 1 : 0);
        LOCK_FREE: bound = 10;
        default: bound = 14;
      endcase
      if (pair.latency < 0 || pair.latency > bound) begin
        fail($sformatf("sector pairs, lock %s: first flit of a %s sector %0d cycles after its transfer %s, above the bound of %0d",
                       lock_name(pair.state), class_name(pair.first_class), pair.latency, pair_text(pair), bound));
      end
    end
  endtask

  // A mixed stream runs through the five classes in turn from an offset set
  // by the gap, so that over the gaps every class follows every first class.
  // A stream of zero sectors keeps a flit open longest, and a constant
  // sector at its end has units to wait for after a long lock wait.
  function automatic int stream_class(stream_t job, int index);
    case (job.pattern)
      STREAM_ZERO: return 0;
      STREAM_ZERO_CONSTANT: return index == job.count - 1 ? 1 : 0;
      default: return (job.gap + index) % 5;
    endcase
  endfunction

  function automatic string stream_text(stream_t job);
    string classes;
    classes = class_name(stream_class(job, 0));
    for (int j = 1; j < job.count; j++) classes = {classes, ", ", class_name(stream_class(job, j))};
    return $sformatf("slice %0d, a %s sector, then %s (%s) from %s later", job.slice, class_name(job.first_class),
                     counted(job.count, "sector"), classes, counted(job.gap, "cycle"));
  endfunction

  // Slice n sends a first sector and then its stream to the port, one
  // sector per edge from gap edges after the first, and every sector's
  // latency to its first flit is measured. In LOCK_OTHER the other slice's
  // partition takes the port first.
  task automatic send_stream(int n, int port, int other, stream_t job, output stream_t result);
    int ignored;
    int first;
    int waited;
    int classes [$];
    int ports [$];
    int gaps [$];
    result = job;
    result.slice = n;
    result.first_latency = -1;
    result.stream_latency = -1;
    if (job.state == LOCK_OTHER) begin
      send_pair(other, port, 3, port, 3, 1, 1'b0, ignored);
      cycles(4);
    end
    wait_buffers(port, 1);
    classes = {job.first_class};
    ports = {port};
    for (int j = 0; j < job.count; j++) begin
      classes.push_back(stream_class(job, j));
      ports.push_back(port);
      gaps.push_back(j == 0 ? job.gap : 1);
    end
    latency_log[n].delete();
    measure_all[n] = 1'b1;
    script_sectors(n, classes, ports, gaps, first);
    measure_all[n] = 1'b0;
    waited = 0;
    while (slice_busy(n) && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (slice_busy(n) || latency_log[n].size() != job.count + 1) begin
      fail($sformatf("sector streams, lock %s: %s not sent within 100 cycles", lock_name(job.state), stream_text(job)));
    end else begin
      result.first_latency = latency_log[n][0];
      for (int j = 1; j <= job.count; j++) begin
        if (latency_log[n][j] > result.stream_latency) result.stream_latency = latency_log[n][j];
      end
    end
    cycles(4);
  endtask

  task automatic sweep_streams(int state);
    stream_t job [PAIR_LANES];
    stream_t result [PAIR_LANES];
    int ignored [PAIR_LANES];
    stream_jobs.delete();
    for (int first_class = 0; first_class < 5; first_class++) begin
      for (int count = 1; count <= 5; count++) begin
        for (int gap = 1; gap <= 7; gap++) begin
          for (int pattern = STREAM_MIXED; pattern <= STREAM_ZERO_CONSTANT; pattern++) begin
            stream_jobs.push_back('{slice: -1, state: state, first_class: first_class, count: count, gap: gap,
                                    pattern: pattern, first_latency: -1, stream_latency: -1});
          end
        end
      end
    end

    // each lane's slice takes both of its ports
    if (state == LOCK_HELD) begin
      fork
        send_pair(0, 0, 3, 1, 3, 1, 1'b0, ignored[0]);
        send_pair(1, 2, 3, 3, 3, 1, 1'b0, ignored[1]);
      join
      cycles(4);
    end

    for (int k = 0; k < stream_jobs.size(); k += PAIR_LANES) begin
      if (state == LOCK_FREE) begin
        core_reset(2);
        cycles(12);
      end
      job[0] = stream_jobs[k];
      job[1] = stream_jobs[k + 1 < stream_jobs.size() ? k + 1 : k];
      fork
        send_stream(0, 0, 4, job[0], result[0]);
        if (k + 1 < stream_jobs.size()) send_stream(1, 2, 5, job[1], result[1]);
      join
      stream_results.push_back(result[0]);
      if (k + 1 < stream_jobs.size()) stream_results.push_back(result[1]);
    end
  endtask

  // A stream's holds end seven cycles into a lock wait, which only streams
  // from five to seven cycles after the first sector reach, so these cases
  // run on every partition, four at a time, one on each port.
  task automatic streams_on_every_partition();
    stream_t job;
    stream_t result [PORTS];
    for (int first_class = 0; first_class < 5; first_class++) begin
      for (int gap = 5; gap <= 7; gap++) begin
        for (int pattern = STREAM_ZERO; pattern <= STREAM_ZERO_CONSTANT; pattern++) begin
          job = '{slice: -1, state: LOCK_OTHER, first_class: first_class, count: pattern == STREAM_ZERO ? 4 : 2, gap: gap,
                  pattern: pattern, first_latency: -1, stream_latency: -1};
          for (int group = 0; group < 2; group++) begin
            fork
              send_stream(4 * group, 0, 4 - 4 * group, job, result[0]);
              send_stream(4 * group + 1, 1, 5 - 4 * group, job, result[1]);
              send_stream(4 * group + 2, 2, 6 - 4 * group, job, result[2]);
              send_stream(4 * group + 3, 3, 7 - 4 * group, job, result[3]);
            join
            for (int m = 0; m < PORTS; m++) stream_results.push_back(result[m]);
          end
        end
      end
    end
  endtask

  // one line per lock state with the worst first sector and the worst stream sector
  task automatic report_streams();
    stream_t first_worst;
    stream_t stream_worst;
    for (int state = 0; state < 3; state++) begin
      first_worst.first_latency = -1;
      stream_worst.stream_latency = -1;
      foreach (stream_results[k]) begin
        if (stream_results[k].state != state) continue;
        if (stream_results[k].first_latency > first_worst.first_latency) first_worst = stream_results[k];
        if (stream_results[k].stream_latency > stream_worst.stream_latency) stream_worst = stream_results[k];
      end
      $display("sector streams, lock %s: first sector at most %0d cycles (%s), stream sectors at most %0d cycles (%s)",
               lock_name(state), first_worst.first_latency, stream_text(first_worst), stream_worst.stream_latency,
               stream_text(stream_worst));
    end
    foreach (stream_results[k]) begin
      if (stream_results[k].first_latency < 0 || stream_results[k].first_latency > 14 || stream_results[k].stream_latency > 14) begin
        fail($sformatf("sector streams, lock %s: %s, first flits at t+%0d for the first sector and at most %0d cycles for the stream, above the target of 14",
                       lock_name(stream_results[k].state), stream_text(stream_results[k]), stream_results[k].first_latency,
                       stream_results[k].stream_latency));
      end
    end
  endtask

  // A delta16 sector fills a flit of its own, so the zero sector one edge
  // behind it starts the next flit. The later sectors come too late to join
  // as a stream, or start a stream of their own.
  function automatic string handover_text(int which);
    case (which)
      0: return "a delta16 sector at t, zero sectors at t+1 and t+9";
      1: return "a delta16 sector at t, a zero sector at t+1 and a delta16 sector at t+9";
      default: return "a delta16 sector at t, zero sectors at t+1, t+8 and t+9";
    endcase
  endfunction

  // Slice n sends the sectors of one case to the port, and latency_log keeps
  // each one's latency to its first flit. In LOCK_HELD slice n takes the lock
  // first, in LOCK_OTHER the other slice's partition does.
  task automatic handover_lane(int n, int port, int other, int state, int which);
    int ignored;
    int first;
    int waited;
    int classes [$];
    int ports [$];
    int gaps [$];
    case (which)
      0: begin
        classes = {3, 0, 0};
        gaps = {1, 8};
      end
      1: begin
        classes = {3, 0, 3};
        gaps = {1, 8};
      end
      default: begin
        classes = {3, 0, 0, 0};
        gaps = {1, 7, 1};
      end
    endcase
    foreach (classes[j]) ports.push_back(port);
    if (state != LOCK_FREE) begin
      send_pair(state == LOCK_HELD ? n : other, port, 3, port, NO_SECTOR, 0, 1'b0, ignored);
      cycles(4);
    end
    wait_buffers(port, 1);
    latency_log[n].delete();
    measure_all[n] = 1'b1;
    script_sectors(n, classes, ports, gaps, first);
    measure_all[n] = 1'b0;
    waited = 0;
    while (slice_busy(n) && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (slice_busy(n) || latency_log[n].size() != classes.size()) begin
      fail($sformatf("lock handover, lock %s: slice %0d does not send %s to port %0d within 100 cycles", lock_name(state), n,
                     handover_text(which), port));
    end
    cycles(4);
  endtask

  // Behind a handover the flit of the sector of t+1 starts after its oldest
  // sector has waited as long as the first, so one more hold for the later
  // sectors would take it past 14 cycles. Each case runs on every partition
  // and port, four slices at a time on different ports, and in LOCK_OTHER a
  // slice of the other half is the idle owner.
  task automatic handover_cases(int state);
    int base;
    int n;
    int port;
    int alone;
    int first_low;
    int first_high;
    int next_worst;
    int next_slice;
    int next_port;
    int every_worst;
    int every_slice;
    int every_port;
    int next_late;
    int every_late;
    bit late;
    string first_text;
    alone = state == LOCK_HELD ? 8 : 10;
    for (int which = 0; which < 3; which++) begin
      first_low = 1000;
      first_high = -1;
      next_worst = -1;
      next_slice = -1;
      next_port = -1;
      every_worst = -1;
      every_slice = -1;
      every_port = -1;
      next_late = 0;
      every_late = 0;
      for (int round = 0; round < 2 * PORTS; round++) begin
        if (state == LOCK_FREE) begin
          core_reset(2);
          cycles(12);
        end
        base = 4 * (round / PORTS);
        fork
          handover_lane(base, round % PORTS, (base + 4) % SLICES, state, which);
          handover_lane(base + 1, (round + 1) % PORTS, (base + 5) % SLICES, state, which);
          handover_lane(base + 2, (round + 2) % PORTS, (base + 6) % SLICES, state, which);
          handover_lane(base + 3, (round + 3) % PORTS, (base + 7) % SLICES, state, which);
        join

        // worst sector of t+1 and worst sector of the case
        for (int k = 0; k < PORTS; k++) begin
          n = base + k;
          port = (round + k) % PORTS;
          if (latency_log[n].size() < 2) continue;
          if (latency_log[n][0] < first_low) first_low = latency_log[n][0];
          if (latency_log[n][0] > first_high) first_high = latency_log[n][0];
          if (latency_log[n][1] > next_worst) begin
            next_worst = latency_log[n][1];
            next_slice = n;
            next_port = port;
          end
          if (latency_log[n][1] > 14) next_late++;
          late = 1'b0;
          foreach (latency_log[n][j]) begin
            if (latency_log[n][j] > 14) late = 1'b1;
            if (latency_log[n][j] > every_worst) begin
              every_worst = latency_log[n][j];
              every_slice = n;
              every_port = port;
            end
          end
          if (late) every_late++;
        end
      end

      first_text = first_low == first_high ? $sformatf("%0d", first_low) : $sformatf("%0d to %0d", first_low, first_high);
      $display("lock handover, lock %s, %s, every partition and port: first sector at %s cycles, sector of t+1 at most %0d (slice %0d, port %0d), every sector at most %0d (slice %0d, port %0d)",
               lock_name(state), handover_text(which), first_text, next_worst, next_slice, next_port, every_worst, every_slice,
               every_port);
      if (next_worst < 0 || next_worst > 14) begin
        fail($sformatf("lock handover, lock %s, %s: the first flit of the sector of t+1 reaches port %0d from slice %0d %0d cycles after its transfer, above the target of 14, on %0d of %0d partition and port pairs",
                       lock_name(state), handover_text(which), next_port, next_slice, next_worst, next_late, SLICES * PORTS));
      end else if (every_worst > 14) begin
        fail($sformatf("lock handover, lock %s, %s: the first flit of a sector reaches port %0d from slice %0d %0d cycles after its transfer, above the target of 14, on %0d of %0d partition and port pairs",
                       lock_name(state), handover_text(which), every_port, every_slice, every_worst, every_late, SLICES * PORTS));
      end
      if (state != LOCK_OTHER && (first_low != alone || first_high != alone)) begin
        fail($sformatf("lock handover, lock %s, %s: first sector at %s cycles, not at %0d as alone", lock_name(state),
                       handover_text(which), first_text, alone));
      end
    end
  endtask

  // case d: slice n has a sector waiting on port 0 without a credit, and its
  // next sectors, one per edge, go to port 0 or to port 1 from lead cycles
  // before the credit
  task automatic credit_pair(int n, int waiting_class, int next_class, int next_port, int lead, int next_count,
                             output int latency);
    int first;
    int samples;
    int waited;
    int gaps [$];
    latency = -1;
    if (net_held[0] != 0) fail($sformatf("port 0 holds %0d credits before a credit probe", net_held[0]));
    first = arrival_cycle[n].size();
    class_script[n].delete();
    port_script[n].delete();
    class_script[n].push_back(waiting_class);
    port_script[n].push_back(0);
    repeat (next_count) begin
      class_script[n].push_back(next_class);
      port_script[n].push_back(next_port);
      gaps.push_back(gaps.size() == 0 ? CREDIT_WAIT : 1);
    end
    start_source(n, SOURCE_GENERATED, 1 + next_count, 0, 100, waiting_class, PORT_SCRIPT);
    gap_script[n] = gaps;
    source_start[n] = cycle + 2;
    waited = 0;
    while (arrival_cycle[n].size() <= first && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (arrival_cycle[n].size() <= first) begin
      fail($sformatf("slice %0d does not take the sector that is to wait for a credit", n));
      return;
    end
    net_force_at[0] = arrival_cycle[n][first] + CREDIT_WAIT + lead;
    samples = credit_latency_samples;
    waited = 0;
    while (credit_latency_samples == samples && waited < CREDIT_WAIT + 40) begin
      cycles(1);
      waited++;
    end
    if (credit_latency_samples == samples) begin
      fail("no flit uses the credit pulse on port 0");
      return;
    end
    latency = credit_latency_last[0];
    if (arrival_cycle[n].size() < first + 2 || arrival_cycle[n][first + 1] != arrival_cycle[n][first] + CREDIT_WAIT) begin
      fail($sformatf("slice %0d did not take its next sector %0d cycles before the credit pulse", n, lead));
    end

    // one credit at a time until port 0 is idle again
    waited = 0;
    while ((slice_busy(n) || packet_open[0]) && waited < 200) begin
      if (net_held[0] == 0 && net_extra[0] == 0 && (expected[n * PORTS].size() > 0 || packet_open[0])) net_extra[0] = 1;
      cycles(1);
      waited++;
    end
    if (slice_busy(n) || packet_open[0]) fail($sformatf("slice %0d's sectors are not sent after the credit probe", n));
    cycles(4);
  endtask

  task automatic credit_pairs();
    pair_t probe;
    int latency;
    int ignored;
    int worst;
    for (int n = 0; n < SLICES; n++) stop_source(n);
    for (int m = 0; m < PORTS; m++) net_hold[m] = m == 0;
    core_reset(20);
    cycles(12);
    send_pair(0, 1, 3, 1, NO_SECTOR, 0, 1'b0, ignored);
    cycles(4);

    // the gap stands for the lead and other_port for port 1
    pair_jobs.delete();
    add_pair_jobs(LOCK_HELD, 1, 2);
    foreach (pair_jobs[k]) begin
      probe = pair_jobs[k];
      if (probe.second_class == NO_SECTOR) continue;
      credit_pair(0, probe.first_class, probe.second_class, probe.other_port, probe.gap, 1, latency);
      $display("case d, credit pulse at c: flit of a %s sector waiting on port 0 at c+%0d with a %s sector to port %0d at c-%0d",
               class_name(probe.first_class), latency, class_name(probe.second_class), probe.other_port, probe.gap);
      if (latency > 4) begin
        fail($sformatf("case d, credit pulse at c: flit of a %s sector waiting on port 0 at c+%0d with a %s sector to port %0d at c-%0d, after c+4",
                       class_name(probe.first_class), latency, class_name(probe.second_class), probe.other_port, probe.gap));
      end
    end

    // Four zero sectors from lead cycles before the pulse find the waiting
    // flit past its seven cycles, so none is held for, on every partition.
    worst = -1;
    for (int n = 0; n < SLICES; n++) begin
      for (int lead = 0; lead <= 4; lead++) begin
        credit_pair(n, 1, 0, 0, lead, 4, latency);
        if (latency > worst) worst = latency;
        if (latency < 0 || latency > 4) begin
          fail($sformatf("case d, credit pulse at c: slice %0d's flit of a constant sector waiting on port 0 at c+%0d with four zero sectors to port 0 from c-%0d, after c+4",
                         n, latency, lead));
        end
      end
    end
    $display("case d, credit pulse at c: flit of a constant sector waiting on port 0 at most at c+%0d with four zero sectors to port 0 from c-4 to c, on every partition",
             worst);

    // The probes' pulses stood for buffers that the network did not have, so
    // it announces only its own buffers once port 0 has drained.
    cycles(8);
    net_to_send[0] = net_depth[0] - net_held[0] - net_release[0].size();
    net_hold[0] = 1'b0;
  endtask

  // Zero sectors offered on consecutive edges to one port pack as if the
  // whole stream were queued, four to a flit and MAX_FLITS flits to a packet,
  // also when the first flit waits for the lock.
  task automatic zero_stream(int n, int port, int sectors, string lock);
    int first_arrival;
    int first_packet;
    int waited;
    int flits;
    int packets;
    int delivered;
    int full_flits;
    int expected_flits;
    int expected_packets;
    bit steady;
    expected_flits = (sectors + 3) / 4;
    expected_packets = (expected_flits + max_flits_now - 1) / max_flits_now;
    first_arrival = arrival_cycle[n].size();
    first_packet = packet_log[port].size();
    measured_worst = 0;
    measure_all[n] = 1'b1;
    class_script[n].delete();
    start_source(n, SOURCE_GENERATED, sectors, port, 100, 0);
    waited = 0;
    while ((arrival_cycle[n].size() < first_arrival + sectors || slice_busy(n) || packet_open[port]) && waited < 200) begin
      cycles(1);
      waited++;
    end
    measure_all[n] = 1'b0;
    cycles(4);

    // every sector taken on consecutive edges
    steady = arrival_cycle[n].size() == first_arrival + sectors;
    for (int k = 1; steady && k < sectors; k++) begin
      if (arrival_cycle[n][first_arrival + k] != arrival_cycle[n][first_arrival] + k) steady = 1'b0;
    end

    // packets against the queued packing
    flits = 0;
    packets = 0;
    delivered = 0;
    full_flits = 0;
    for (int k = first_packet; k < packet_log[port].size(); k++) begin
      if (packet_log[port][k].src != n) continue;
      packets++;
      flits += packet_log[port][k].flits;
      delivered += packet_log[port][k].sectors;
      full_flits += packet_log[port][k].flits - (packet_log[port][k].last_slots == 4 ? 0 : 1);
    end
    $display("zero stream, lock %s: %0d sectors to port %0d in %s, %0d of them with four headers, in %s, expected %0d flits of four headers in %s, first flits at most t+%0d",
             lock, sectors, port, counted(flits, "flit"), full_flits, counted(packets, "packet"), expected_flits,
             counted(expected_packets, "packet"), measured_worst);
    if (!steady || slice_busy(n)) begin
      fail($sformatf("zero stream, lock %s: slice %0d did not send %0d zero sectors to port %0d on consecutive edges",
                     lock, n, sectors, port));
    end else if (flits != expected_flits || full_flits != sectors / 4 || packets != expected_packets || delivered != sectors) begin
      fail($sformatf("zero stream, lock %s: %0d sectors to port %0d in %s, %0d of them with four headers, in %s, expected %0d flits of four headers in %s as if queued",
                     lock, sectors, port, counted(flits, "flit"), full_flits, counted(packets, "packet"), expected_flits,
                     counted(expected_packets, "packet")));
    end
    if (measured_worst > 14) begin
      fail($sformatf("zero stream, lock %s: a sector's first flit at t+%0d, above the target of 14", lock, measured_worst));
    end
  endtask

  // The model's mixed stream is offered on consecutive edges to a port that
  // the slice's partition holds, and every flit must equal the model's
  // packing of the whole stream queued.
  task automatic mixed_stream(int n, int which, int max_flits);
    int first_arrival;
    int first_packet;
    int waited;
    int packets;
    int flits;
    int reference_packets;
    int edges;
    logic [267:0] record;
    write_max_flits(max_flits);
    wait_buffers(0);
    first_arrival = arrival_cycle[n].size();
    first_packet = packet_log[1].size();
    start_exact(n, which);
    start_source(n, SOURCE_MIXED_STREAM, mixed_stream_count, 1, 100);
    waited = 0;
    while ((arrival_cycle[n].size() < first_arrival + mixed_stream_count || slice_busy(n) || packet_open[1]) && waited < 600) begin
      cycles(1);
      waited++;
    end
    cycles(4);
    edges = arrival_cycle[n].size() < first_arrival + mixed_stream_count ? -1
            : arrival_cycle[n][first_arrival + mixed_stream_count - 1] - arrival_cycle[n][first_arrival] + 1;
    packets = 0;
    flits = 0;
    for (int k = first_packet; k < packet_log[1].size(); k++) begin
      if (packet_log[1][k].src != n) continue;
      packets++;
      flits += packet_log[1][k].flits;
    end
    reference_packets = 0;
    for (int k = 0; k < flit_record_count(which); k++) begin
      record = flit_record(which, k);
      if (record[260]) reference_packets++;
    end
    $display("mixed stream, lock held, MAX_FLITS %0d: %0d sectors to port 1 over %0d edges in %0d flits and %0d packets, queued packing %0d flits and %0d packets, %0d flits differ",
             max_flits, mixed_stream_count, edges, flits, packets, flit_record_count(which), reference_packets, exact_misses[n]);
    finish_exact(n, $sformatf("mixed stream, lock held, MAX_FLITS %0d", max_flits));
    if (packets != reference_packets) begin
      fail($sformatf("mixed stream, lock held, MAX_FLITS %0d: %0d packets, the queued packing has %0d",
                     max_flits, packets, reference_packets));
    end
  endtask

  // Two sectors to one port with the lock held, the second taken gap edges
  // after the first, leave as one packet. A sector whose header entered the
  // head window at the last edge joins while at most one cycle of the budget
  // is spent, and the flit waits a cycle for its units. Behind a raw sector
  // it joins the flit that carries the raw sector's last unit.
  task automatic packed_pair(int n, int port, int first_class, int second_class, int gap, int expected_latency,
                             int expected_flits, int expected_slots);
    int ignored;
    int latency;
    int first_packet;
    packet_t packet;
    send_pair(n, port, first_class, port, NO_SECTOR, 0, 1'b0, ignored);
    wait_buffers(port);
    first_packet = packet_log[port].size();
    send_pair(n, port, first_class, port, second_class, gap, 1'b1, latency);
    cycles(4);
    packet = '{src: -1, flits: 0, sectors: 0, first_cycle: 0, last_cycle: 0, last_slots: 0};
    if (packet_log[port].size() > first_packet) packet = packet_log[port][first_packet];
    $display("packed pair, lock held: first flit of a %s sector at t+%0d with a %s sector to its port %0d cycles later, %0d packets, the first of %0d flits with %0d sectors and %0d slots in its last flit",
             class_name(first_class), latency, class_name(second_class), gap, packet_log[port].size() - first_packet,
             packet.flits, packet.sectors, packet.last_slots);
    if (latency != expected_latency || packet_log[port].size() != first_packet + 1 || packet.src != n
        || packet.flits != expected_flits || packet.sectors != 2 || packet.last_slots != expected_slots) begin
      fail($sformatf("packed pair, lock held: first flit of a %s sector at t+%0d with a %s sector to its port %0d cycles later, %0d packets, the first of %0d flits with %0d sectors and %0d slots in its last flit, expected t+%0d and one packet of %0d flits with both sectors and %0d slots in its last flit",
                     class_name(first_class), latency, class_name(second_class), gap, packet_log[port].size() - first_packet,
                     packet.flits, packet.sectors, packet.last_slots, expected_latency, expected_flits, expected_slots));
    end
  endtask

  // Constant, delta8, constant and constant sectors to a held port, each two
  // cycles after the one before. The third joins the flit with the delta8
  // sector's last unit and waits a cycle for its own unit, which spends the
  // flit's budget, so the flit is not held for the fourth and it leaves in
  // a packet of its own.
  task automatic spent_budget_quad(int n, int port);
    int classes [$];
    int ports [$];
    int gaps [$];
    int first;
    int log_start;
    int latency;
    int shapes [$];
    int expected [$];
    bit matched;
    string text;
    classes = {1, 2, 1, 1};
    ports = {port, port, port, port};
    gaps = {2, 2, 2};
    wait_buffers(port, 1);
    log_start = packet_log[port].size();
    latency_log[n].delete();
    measure_all[n] = 1'b1;
    script_sectors(n, classes, ports, gaps, first);
    measure_all[n] = 1'b0;
    wait_quiet(n, 60, "constant, delta8, constant and constant sectors");
    latency = latency_log[n].size() > 0 ? latency_log[n][0] : -1;
    text = "";
    for (int k = log_start; k < packet_log[port].size(); k++) begin
      if (packet_log[port][k].src != n) continue;
      shapes.push_back(packet_log[port][k].flits);
      shapes.push_back(packet_log[port][k].sectors);
      shapes.push_back(packet_log[port][k].last_slots);
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%s with %s and %0d slots in the last", counted(packet_log[port][k].flits, "flit"),
                              counted(packet_log[port][k].sectors, "sector"), packet_log[port][k].last_slots)};
    end
    expected = {2, 3, 3, 1, 1, 2};
    matched = shapes.size() == expected.size();
    foreach (expected[j]) if (matched && shapes[j] != expected[j]) matched = 1'b0;
    $display("spent budget, lock held: constant, delta8, constant and constant sectors two cycles apart, first flit at t+%0d, packets of %s",
             latency, text);
    if (latency != 10 || !matched) begin
      fail($sformatf("spent budget, lock held: constant, delta8, constant and constant sectors two cycles apart, first flit at t+%0d, packets of %s, expected t+10 and packets of 2 flits with 3 sectors and 3 slots in the last, 1 flit with 1 sector and 2 slots in the last",
                     latency, text));
    end
  endtask

  // With MAX_FLITS at 1 a raw sector's second flit ends its packet, so a
  // sector close behind on the same port must not hold it. The packet's last
  // flit leaves as it does with that sector on another port, on every
  // partition.
  task automatic check_limit_hold();
    int classes [$];
    int ports [$];
    int gaps [$];
    int first;
    int log_start;
    int k;
    int ignored;
    int finish [2];
    int latest;
    write_max_flits(1);
    latest = -1;
    for (int n = 0; n < SLICES; n++) begin
      send_pair(n, 0, 3, 1, 3, 1, 1'b0, ignored);
      cycles(4);
      for (int gap = 1; gap <= 3; gap++) begin
        for (int other = 0; other < 2; other++) begin
          classes = {4, 0};
          ports = {0, other};
          gaps = {gap};
          wait_buffers(0);
          log_start = packet_log[0].size();
          script_sectors(n, classes, ports, gaps, first);
          wait_quiet(n, 60, "a raw sector and a zero sector with MAX_FLITS at 1");
          k = packet_after(0, n, log_start);
          finish[other] = k < 0 ? -1 : packet_log[0][k].last_cycle - first;
        end
        if (finish[0] > latest) latest = finish[0];
        if (finish[0] < 0 || finish[0] != finish[1]) begin
          fail($sformatf("MAX_FLITS 1, slice %0d: raw sector's last flit at t+%0d with a zero sector to its port %0d cycles later, not at t+%0d as with the zero sector on another port",
                         n, finish[0], gap, finish[1]));
        end
      end
    end
    $display("MAX_FLITS 1: a raw sector's packet ends by t+%0d on every partition, with a zero sector 1 to 3 cycles later to its port as to another",
             latest);
    write_max_flits(10);
  endtask

  // Sends the scripted sectors from slice n, each taken exactly its gap after
  // the one before, and returns the edge that takes the first.
  task automatic script_sectors(int n, int classes [$], int ports [$], int gaps [$], output int first_cycle);
    int first;
    int waited;
    first = arrival_cycle[n].size();
    first_cycle = -1;
    class_script[n] = classes;
    port_script[n] = ports;
    start_source(n, SOURCE_GENERATED, classes.size(), ports[0], 100, classes[0], PORT_SCRIPT);
    gap_script[n] = gaps;
    source_start[n] = cycle + 2;
    waited = 0;
    while (arrival_cycle[n].size() < first + classes.size() && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (arrival_cycle[n].size() < first + classes.size()) begin
      fail($sformatf("slice %0d does not take its %0d scripted sectors", n, classes.size()));
      return;
    end
    first_cycle = arrival_cycle[n][first];
    for (int k = 1; k < classes.size(); k++) begin
      if (arrival_cycle[n][first + k] - arrival_cycle[n][first + k - 1] != gaps[k - 1]) begin
        fail($sformatf("slice %0d took scripted sector %0d %0d cycles after the one before, not %0d", n, k,
                       arrival_cycle[n][first + k] - arrival_cycle[n][first + k - 1], gaps[k - 1]));
      end
    end
  endtask

  task automatic wait_quiet(int n, int limit, string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      busy = slice_busy(n);
      for (int m = 0; m < PORTS; m++) busy |= packet_open[m];
    end while (busy && waited < limit);
    if (busy) fail($sformatf("%s: slice %0d still has sectors or an open packet after %0d cycles", what, n, limit));
    cycles(4);
  endtask

  // the packet of slice n on port m that begins at or after the given entry of the packet log
  function automatic int packet_after(int m, int n, int from);
    for (int k = from; k < packet_log[m].size(); k++) begin
      if (packet_log[m][k].src == n) return k;
    end
    return -1;
  endfunction

  // Eight zero sectors wait on port 0 for a credit, so the first flit takes
  // four of them from a queue of exactly eight and the second the other
  // four. The twelve sectors sent before the reset leave the queue entry
  // behind the eighth marked as on the port of the entry before it.
  task automatic check_queue_of_eight();
    int classes [$];
    int ports [$];
    int gaps [$];
    int first;
    int log_start;
    int flits_before;
    int k;
    packet_t packet;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 16;
      net_turnaround[m] = 0;
      net_hold[m] = 1'b0;
    end
    core_reset(4);
    cycles(12);
    for (int s = 0; s < 12; s++) begin
      classes.push_back(0);
      ports.push_back(0);
      if (s > 0) gaps.push_back(1);
    end
    script_sectors(4, classes, ports, gaps, first);
    wait_quiet(4, 60, "twelve zero sectors");

    net_hold[0] = 1'b1;
    core_reset(20);
    cycles(12);
    classes = {0, 0, 0, 0, 0, 0, 0, 0};
    ports = {0, 0, 0, 0, 0, 0, 0, 0};
    gaps = {1, 1, 1, 1, 1, 1, 1};
    flits_before = flit_total[0];
    script_sectors(4, classes, ports, gaps, first);
    cycles(16);
    if (flit_total[0] != flits_before) fail("a flit left port 0 before any credit");
    log_start = packet_log[0].size();
    net_hold[0] = 1'b0;
    wait_quiet(4, 60, "eight zero sectors released by credits");
    k = packet_after(0, 4, log_start);
    if (k < 0) return;
    packet = packet_log[0][k];
    $display("queue of eight zero sectors on port 0 released by credits: %0d flits, %0d sectors, last flit %0d cycles after the first",
             packet.flits, packet.sectors, packet.last_cycle - packet.first_cycle);
    if (packet.flits != 2 || packet.sectors != 8 || packet.last_cycle - packet.first_cycle != 1) begin
      fail($sformatf("eight zero sectors released by credits on port 0 leave as %0d flits with %0d sectors over %0d cycles, expected 2 flits with 8 sectors on consecutive cycles",
                     packet.flits, packet.sectors, packet.last_cycle - packet.first_cycle + 1));
    end
  endtask

  // Raw sectors on port 0 build a backlog, so that the flit with three zero
  // sectors behind them is built while a zero sector for port 1 is already
  // in the head window and the last sector was pushed at the last edge. The
  // packet cannot take that last sector, so its port must not move the flit.
  task automatic check_hold_behind_other_port();
    int classes [$];
    int ports [$];
    int gaps [$];
    int first;
    int log_start;
    int k;
    int finish [2];
    classes = {0, 0};
    ports = {0, 1};
    gaps = {1};
    script_sectors(4, classes, ports, gaps, first);
    wait_quiet(4, 60, "slice 4 taking ports 0 and 1");
    for (int raw = 4; raw <= 11; raw++) begin
      for (int last_port = 0; last_port < 2; last_port++) begin
        classes.delete();
        ports.delete();
        gaps.delete();
        repeat (raw) begin
          classes.push_back(4);
          ports.push_back(0);
        end
        classes = {classes, 0, 0, 0, 0, 0};
        ports = {ports, 0, 0, 0, 1, last_port};
        repeat (classes.size() - 1) gaps.push_back(1);
        log_start = packet_log[0].size();
        script_sectors(4, classes, ports, gaps, first);
        wait_quiet(4, 80, "raw sectors and zero sectors on ports 0 and 1");

        // the last sector on port 0 leaves in a packet of its own
        finish[last_port] = -1;
        k = packet_log[0].size() - (last_port == 0 ? 2 : 1);
        if (k >= log_start && packet_log[0][k].src == 4) finish[last_port] = packet_log[0][k].last_cycle - first;
      end
      $display("%0d raw sectors, three zero sectors on port 0, one on port 1: last flit on port 0 at t+%0d, t+%0d with a last sector on port 1",
               raw, finish[0], finish[1]);
      if (finish[0] < 0 || finish[0] != finish[1]) begin
        fail($sformatf("%0d raw sectors, three zero sectors on port 0, one on port 1 and one on port 0: last flit on port 0 at t+%0d, not at t+%0d as with the last sector on port 1",
                       raw, finish[0], finish[1]));
      end
    end
  endtask

  // Another idle partition holds the port, so the constant sector's flit
  // has spent its delay budget when a zero sector reaches the head window.
  // A zero sector has no units to wait for and joins every flit of its
  // packet built after its header is in the window.
  task automatic check_zero_after_lock_wait();
    int classes [$];
    int ports [$];
    int gaps [$];
    int first;
    int log_start;
    int ignored;
    int k;
    int port;
    int zero_cycle;
    bit joined;
    bit can_join;
    string between;
    packet_t packet;
    for (int n = 0; n < 2; n++) begin
      port = 2 + n;
      for (int zeros = 1; zeros <= 2; zeros++) begin
        for (int gap = 6; gap <= 8; gap++) begin
          send_pair(n + 4, port, 3, port, NO_SECTOR, 0, 1'b0, ignored);
          cycles(4);
          if (zeros == 1) begin
            classes = {1, 0};
            ports = {port, port};
            gaps = {gap};
          end else begin
            classes = {1, 0, 0};
            ports = {port, port, port};
            gaps = {1, gap - 1};
          end
          log_start = packet_log[port].size();
          script_sectors(n, classes, ports, gaps, first);
          wait_quiet(n, 60, "a constant sector and zero sectors behind a lock wait");
          k = packet_after(port, n, log_start);
          if (k < 0) begin
            fail($sformatf("no packet from slice %0d on port %0d", n, port));
            continue;
          end
          packet = packet_log[port][k];
          zero_cycle = first + gap;
          joined = packet.sectors == zeros + 1;
          can_join = zero_cycle + 7 <= packet.first_cycle;
          between = zeros == 2 ? ", a zero sector at t+1" : "";
          $display("constant sector at t%s and a zero sector at t+%0d on port %0d held by idle slice %0d: first flit at t+%0d with %0d sectors",
                   between, gap, port, n + 4, packet.first_cycle - first, packet.sectors);
          if (joined != can_join) begin
            fail($sformatf("slice %0d: a zero sector taken at t+%0d %s the flit of a constant sector taken at t, which reaches port %0d at t+%0d",
                           n, gap, joined ? "joins" : "does not join", port, packet.first_cycle - first));
          end
        end
      end
    end
  endtask

  // A raw sector's last unit waits on port 0 for a credit while a zero
  // sector follows. With the credit pulse at c, the flit with that unit
  // leaves at c+4 and takes the zero sector once its header is in the head
  // window, whatever the flit has waited.
  task automatic check_zero_after_credit_wait();
    int classes [$];
    int ports [$];
    int gaps [$];
    int first;
    int log_start;
    int waited;
    int k;
    int zero_cycle;
    bit joined;
    bit can_join;
    packet_t packet;
    for (int m = 0; m < PORTS; m++) net_hold[m] = m == 0;
    core_reset(20);
    cycles(12);
    for (int lead = 2; lead <= 4; lead++) begin
      classes = {4, 0};
      ports = {0, 0};
      gaps = {20};
      log_start = packet_log[0].size();
      net_extra[0] = 1;
      class_script[0] = classes;
      port_script[0] = ports;
      first = arrival_cycle[0].size();
      start_source(0, SOURCE_GENERATED, 2, 0, 100, 4, PORT_SCRIPT);
      gap_script[0] = gaps;
      source_start[0] = cycle + 2;
      waited = 0;
      while (arrival_cycle[0].size() <= first && waited < 20) begin
        cycles(1);
        waited++;
      end
      if (arrival_cycle[0].size() <= first) begin
        fail("slice 0 does not take its raw sector");
        return;
      end
      zero_cycle = arrival_cycle[0][first] + 20;
      net_force_at[0] = zero_cycle + lead;
      waited = 0;
      while ((arrival_cycle[0].size() < first + 2 || cycle < zero_cycle + lead + 12) && waited < 60) begin
        cycles(1);
        waited++;
      end
      if (arrival_cycle[0].size() < first + 2 || arrival_cycle[0][first + 1] != zero_cycle) begin
        fail("slice 0 does not take its zero sector 20 cycles after the raw sector");
      end

      // one credit at a time until port 0 is idle again
      waited = 0;
      while ((slice_busy(0) || packet_open[0]) && waited < 100) begin
        if (net_held[0] == 0 && net_extra[0] == 0) net_extra[0] = 1;
        cycles(1);
        waited++;
      end
      if (slice_busy(0) || packet_open[0]) fail("slice 0's sectors are not sent after the credit waits");
      cycles(4);
      k = packet_after(0, 0, log_start);
      if (k < 0) begin
        fail("no packet from slice 0 on port 0");
        continue;
      end
      packet = packet_log[0][k];
      joined = packet.sectors == 2;
      can_join = zero_cycle + 7 <= packet.last_cycle;
      $display("raw sector's last unit waiting on port 0, credit pulse at z+%0d after a zero sector at z: flit at z+%0d with %0d sectors in the packet",
               lead, packet.last_cycle - zero_cycle, packet.sectors);
      if (joined != can_join) begin
        fail($sformatf("a zero sector taken at z %s the flit that ends a raw sector at z+%0d after a credit wait",
                       joined ? "joins" : "does not join", packet.last_cycle - zero_cycle));
      end
    end
    cycles(8);
    net_to_send[0] = net_depth[0] - net_held[0] - net_release[0].size();
    net_hold[0] = 1'b0;
  endtask

  // the packets of slice n on port m from the given entry of the packet log,
  // each as its flits, its sectors and the slots of its last flit
  function automatic string packet_shapes(int m, int n, int from, ref int shapes [$]);
    string text;
    text = "";
    shapes.delete();
    for (int k = from; k < packet_log[m].size(); k++) begin
      if (packet_log[m][k].src != n) continue;
      shapes.push_back(packet_log[m][k].flits);
      shapes.push_back(packet_log[m][k].sectors);
      shapes.push_back(packet_log[m][k].last_slots);
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%s with %s and %s in the last", counted(packet_log[m][k].flits, "flit"),
                              counted(packet_log[m][k].sectors, "sector"), counted(packet_log[m][k].last_slots, "slot"))};
    end
    if (text == "") text = "none";
    return text;
  endfunction

  function automatic bit shapes_match(int shapes [$], int expected [$]);
    if (shapes.size() != expected.size()) return 1'b0;
    foreach (expected[j]) if (shapes[j] != expected[j]) return 1'b0;
    return 1'b1;
  endfunction

  // A raw sector at t leaves its last unit for a second flit. That flit is
  // held for the zero sector of t+3, which is no stream's next sector, so the
  // hold spends budget. It is then held for the constant sector of t+4 and
  // waits for its unit, both free since that sector follows the zero sector
  // by one edge. The zero sector of t+6 comes two edges after the constant
  // sector, and a hold needs an unspent budget, so the flit leaves at t+12
  // as the last of its packet and the zero sector goes in a packet of its own.
  task automatic spent_hold_lane(int n, int port, output int finish, output string text, output bit matched);
    int ignored;
    int classes [$];
    int ports [$];
    int gaps [$];
    int shapes [$];
    int first;
    int log_start;
    int k;
    send_pair(n, port, 3, port, NO_SECTOR, 0, 1'b0, ignored);
    cycles(4);
    wait_buffers(port, 1);
    classes = {4, 0, 1, 0};
    ports = {port, port, port, port};
    gaps = {3, 1, 2};
    log_start = packet_log[port].size();
    script_sectors(n, classes, ports, gaps, first);
    wait_quiet(n, 60, "raw, zero, constant and zero sectors to a held port");
    text = packet_shapes(port, n, log_start, shapes);
    k = packet_after(port, n, log_start);
    finish = k < 0 ? -1 : packet_log[port][k].last_cycle - first;
    matched = finish == 12 && shapes_match(shapes, '{2, 3, 4, 1, 1, 1});
  endtask

  // every partition, four at a time, each on a port that it holds
  task automatic check_spent_hold();
    int finish [PORTS];
    string text [PORTS];
    bit matched [PORTS];
    int n;
    for (int group = 0; group < 2; group++) begin
      fork
        spent_hold_lane(4 * group, 0, finish[0], text[0], matched[0]);
        spent_hold_lane(4 * group + 1, 1, finish[1], text[1], matched[1]);
        spent_hold_lane(4 * group + 2, 2, finish[2], text[2], matched[2]);
        spent_hold_lane(4 * group + 3, 3, finish[3], text[3], matched[3]);
      join
      for (int m = 0; m < PORTS; m++) begin
        n = 4 * group + m;
        $display("spent hold, lock held: slice %0d, raw sector at t, zero at t+3, constant at t+4 and zero at t+6 to port %0d: packets of %s, the first ending at t+%0d",
                 n, m, text[m], finish[m]);
        if (!matched[m]) begin
          fail($sformatf("spent hold, lock held: slice %0d, raw sector at t, zero at t+3, constant at t+4 and zero at t+6 to port %0d leave as packets of %s, the first ending at t+%0d, expected the first ending at t+12 with 2 flits, 3 sectors and 4 slots in the last, since the hold for the zero sector of t+3 spent the budget, and then 1 flit with the zero sector of t+6",
                         n, m, text[m], finish[m]));
        end
      end
    end
  endtask

  // Zero sectors at t, t+1 and t+2 and a sector with units at t+3 go to a
  // free port. The first flit waits only for the lock, which spends its
  // budget, and is built when the fourth sector's header has just entered
  // the head window. That sector is the next sector of a stream, and a free
  // port's grant is no lock handover, so the stream packs as if queued.
  task automatic free_stream_lane(int n, int port, int last_class, output string text, output bit matched);
    int classes [$];
    int ports [$];
    int gaps [$];
    int shapes [$];
    int first;
    int log_start;
    classes = {0, 0, 0, last_class};
    ports = {port, port, port, port};
    gaps = {1, 1, 1};
    log_start = packet_log[port].size();
    script_sectors(n, classes, ports, gaps, first);
    wait_quiet(n, 60, "a stream of zero sectors and a sector with units to a free port");
    text = packet_shapes(port, n, log_start, shapes);
    matched = shapes_match(shapes, '{2, 4, last_class});
  endtask

  // every partition, four at a time after a core reset, each on its own port
  task automatic check_free_stream();
    string text [PORTS];
    bit matched [PORTS];
    int n;
    for (int last_class = 1; last_class <= 4; last_class++) begin
      for (int group = 0; group < 2; group++) begin
        core_reset(2);
        cycles(12);
        fork
          free_stream_lane(4 * group, 0, last_class, text[0], matched[0]);
          free_stream_lane(4 * group + 1, 1, last_class, text[1], matched[1]);
          free_stream_lane(4 * group + 2, 2, last_class, text[2], matched[2]);
          free_stream_lane(4 * group + 3, 3, last_class, text[3], matched[3]);
        join
        for (int m = 0; m < PORTS; m++) begin
          n = 4 * group + m;
          if (!matched[m]) begin
            fail($sformatf("stream from a free port: slice %0d, zero sectors at t, t+1 and t+2 and a %s sector at t+3 to port %0d leave as packets of %s, expected one packet of 2 flits with 4 sectors and %s in the last, as if queued",
                           n, class_name(last_class), m, text[m], counted(last_class, "slot")));
          end
        end
      end
      $display("stream from a free port: zero sectors at t, t+1 and t+2 and a %s sector at t+3, every partition: %s",
               class_name(last_class), text[0]);
    end
  endtask

  // Zero sectors at t, t+1 and t+2 wait for a credit, and a sector with
  // units follows at t+4, lead cycles before the credit pulse at c, so the
  // flit leaves at c+4. With a lead of 3 the sector's header entered the
  // head window at the last edge when that flit is built, and the wait for
  // the credit has spent the whole budget, so it does not join. With a lead
  // of 2 it is not yet in the window, and with a lead of 4 it has been in
  // the partition for seven cycles when the flit leaves and must join.
  task automatic credit_units_lane(int n, int port, int last_class, int lead, output string text, output int start,
                                   output bit matched);
    int classes [$];
    int ports [$];
    int gaps [$];
    int shapes [$];
    int expected [$];
    int first;
    int log_start;
    int pulse;
    int waited;
    int k;
    int slots;
    text = "none";
    start = -1;
    matched = 1'b0;
    if (net_held[port] != 0) fail($sformatf("port %0d holds %0d credits before a credit probe", port, net_held[port]));
    classes = {0, 0, 0, last_class};
    ports = {port, port, port, port};
    gaps = {1, 1, 2};
    log_start = packet_log[port].size();
    first = arrival_cycle[n].size();
    class_script[n] = classes;
    port_script[n] = ports;
    start_source(n, SOURCE_GENERATED, classes.size(), port, 100, 0, PORT_SCRIPT);
    gap_script[n] = gaps;
    source_start[n] = cycle + 2;
    waited = 0;
    while (arrival_cycle[n].size() <= first && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (arrival_cycle[n].size() <= first) begin
      fail($sformatf("slice %0d does not take the zero sectors that are to wait for a credit", n));
      return;
    end
    pulse = arrival_cycle[n][first] + 4 + lead;
    net_force_at[port] = pulse;

    // one credit at a time once the pulse is used, until the port is idle
    waited = 0;
    while ((arrival_cycle[n].size() < first + 4 || slice_busy(n) || packet_open[port]) && waited < 120) begin
      if (cycle > pulse && net_held[port] == 0 && net_extra[port] == 0) net_extra[port] = 1;
      cycles(1);
      waited++;
    end
    if (slice_busy(n) || packet_open[port]) fail($sformatf("slice %0d's sectors are not sent after the credit probe on port %0d", n, port));
    if (arrival_cycle[n].size() < first + 4 || arrival_cycle[n][first + 3] != arrival_cycle[n][first] + 4) begin
      fail($sformatf("slice %0d did not take its %s sector 4 cycles after the first zero sector", n, class_name(last_class)));
      return;
    end
    cycles(4);

    text = packet_shapes(port, n, log_start, shapes);
    k = packet_after(port, n, log_start);
    start = k < 0 ? -1 : packet_log[port][k].first_cycle - pulse;
    slots = 1 + last_class;
    if (lead >= 4) expected = {2, 4, last_class};
    else expected = {1, 3, 3, (slots + 3) / 4, 1, slots - 4 * ((slots - 1) / 4)};
    matched = start == 4 && shapes_match(shapes, expected);
  endtask

  // every partition, four at a time, each starved of credits on its own port
  task automatic check_credit_units();
    string text [PORTS];
    int start [PORTS];
    bit matched [PORTS];
    int n;
    string outcome;
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b1;
    for (int group = 0; group < 2; group++) begin
      core_reset(20);
      cycles(12);
      for (int last_class = 1; last_class <= 4; last_class++) begin
        for (int lead = 2; lead <= 4; lead++) begin
          fork
            credit_units_lane(4 * group, 0, last_class, lead, text[0], start[0], matched[0]);
            credit_units_lane(4 * group + 1, 1, last_class, lead, text[1], start[1], matched[1]);
            credit_units_lane(4 * group + 2, 2, last_class, lead, text[2], start[2], matched[2]);
            credit_units_lane(4 * group + 3, 3, last_class, lead, text[3], start[3], matched[3]);
          join
          outcome = lead >= 4 ? $sformatf("one packet of 2 flits with 4 sectors and %s in the last", counted(last_class, "slot"))
                              : "a packet of 1 flit with the 3 zero sectors, then the other sector in a packet of its own";
          for (int m = 0; m < PORTS; m++) begin
            n = 4 * group + m;
            if (group == 0 && m == 0) begin
              $display("credit pulse at c: zero sectors at c-%0d to c-%0d waiting, a %s sector at c-%0d: first flit at c+%0d, packets of %s",
                       lead + 4, lead + 2, class_name(last_class), lead, start[m], text[m]);
            end
            if (!matched[m]) begin
              fail($sformatf("credit pulse at c: slice %0d's zero sectors at c-%0d to c-%0d waiting on port %0d and a %s sector at c-%0d leave from c+%0d as packets of %s, expected the first flit at c+4 and %s",
                             n, lead + 4, lead + 2, m, class_name(last_class), lead, start[m], text[m], outcome));
            end
          end
        end
      end
    end
    cycles(8);
    for (int m = 0; m < PORTS; m++) begin
      net_to_send[m] = net_depth[m] - net_held[m] - net_release[m].size();
      net_hold[m] = 1'b0;
    end
  endtask

  task automatic check_delay_budget_cases();
    check_queue_of_eight();
    check_hold_behind_other_port();
    check_zero_after_lock_wait();
    check_zero_after_credit_wait();
    check_spent_hold();
    check_free_stream();
    check_credit_units();
    drain();
  endtask

  task automatic run_latency();
    int n;
    int worst;
    int ignored;
    int flits_before;
    int bursts [6][$] = '{'{0}, '{0, 0, 0}, '{0, 0, 0, 0, 0, 0}, '{1, 1, 0, 1}, '{2, 0, 0, 1, 0}, '{3, 0, 0, 0, 0, 2, 1}};
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 8;
      net_turnaround[m] = 1;
      net_drain_pct[m] = 100;
    end
    power_up();
    cycles(20);

    // sector to first flit from an idle port: lock not held, held, then held by another idle partition
    for (int k = 0; k < PORTS; k++) measure_one(k, k, 3, "lock not held");
    for (int k = 0; k < PORTS; k++) measure_one(k, k, 4, "lock held");
    for (int k = 0; k < PORTS; k++) measure_one(k + PORTS, k, 2, "lock held by an idle partition");

    // sector pairs in every lock state, the second sector 1 to 9 cycles after the first
    sweep_pairs(LOCK_HELD);
    sweep_pairs(LOCK_OTHER);
    sweep_pairs(LOCK_FREE);
    report_pairs();
    check_another_port();
    check_same_port();
    check_idle_owner();
    check_pair_bounds();

    // a sector and then a stream of one to five sectors to its port, in every lock state
    sweep_streams(LOCK_HELD);
    sweep_streams(LOCK_OTHER);
    sweep_streams(LOCK_FREE);
    streams_on_every_partition();
    report_streams();

    // a full flit and the sectors behind it, on every partition and port, in every lock state
    handover_cases(LOCK_OTHER);
    handover_cases(LOCK_HELD);
    handover_cases(LOCK_FREE);

    // streams offered every cycle pack as if queued, slice 0 holding port 0 and no partition port 1
    core_reset(2);
    cycles(12);
    send_pair(0, 0, 0, 0, NO_SECTOR, 0, 1'b0, ignored);
    cycles(4);
    zero_stream(0, 0, 40, "held");
    zero_stream(0, 1, 40, "free");
    mixed_stream(0, MIXED_MF3, 3);
    mixed_stream(0, MIXED_MF1, 1);
    write_max_flits(10);

    // packing within the delay budget, lock held
    packed_pair(0, 0, 1, 1, 1, 9, 1, 4);
    packed_pair(0, 0, 1, 1, 2, 10, 1, 4);
    packed_pair(0, 0, 4, 1, 2, 8, 2, 3);
    spent_budget_quad(0, 0);

    // short bursts of small sectors, each sector within the target
    measured_worst = 0;
    for (int group = 0; group < 2; group++) begin
      foreach (bursts[b]) begin
        for (int k = 0; k < PORTS; k++) begin
          n = group * PORTS + k;
          class_script[n] = bursts[b];
          measure_all[n] = 1'b1;
          start_source(n, SOURCE_GENERATED, bursts[b].size(), k, 100, 0);
        end
        cycles(40);
        if (pending_sectors() != 0) fail($sformatf("a burst of %0d small sectors is not sent within 40 cycles", bursts[b].size()));
      end
      for (int k = 0; k < PORTS; k++) measure_all[group * PORTS + k] = 1'b0;
    end
    $display("sector latency in short bursts of small sectors: at most %0d cycles", measured_worst);
    if (measured_worst > 14) fail($sformatf("sector latency %0d cycles in a short burst, above the target of 14", measured_worst));

    // credit to flit, every partition starved of credits
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b1;
    core_reset(20);
    flits_before = flit_total.sum();
    for (int k = 0; k < PORTS; k++) start_source(k + PORTS, SOURCE_GENERATED, 6, k, 100, 3);
    cycles(60);
    if (flit_total.sum() != flits_before) fail("flits sent before any credit was granted");
    credit_latency_max = 0;
    credit_latency_samples = 0;
    for (int k = 0; k < PORTS; k++) begin
      for (int probe = 0; probe < 3; probe++) begin
        net_force[k] = 1'b1;
        cycles(30);
      end
    end
    if (credit_latency_samples != 3 * PORTS) fail($sformatf("%0d of %0d credit pulses used", credit_latency_samples, 3 * PORTS));
    credit_pairs();
    figure("credit_latency_cycles", credit_latency_max);
    if (credit_latency_max > 5) fail($sformatf("credit latency %0d cycles, above the target of 5", credit_latency_max));
    drain();
    check_counters("after the latency probes");
    check_delay_budget_cases();

    // worst first flit of every measured sector, by lock state
    worst = -1;
    for (int state = 0; state < 3; state++) if (lock_worst[state] > worst) worst = lock_worst[state];
    $display("sector latency by lock state, every measured sector: lock %s at most %0d cycles over %0d sectors, lock %s at most %0d over %0d, lock %s at most %0d over %0d",
             lock_name(LOCK_HELD), lock_worst[LOCK_HELD], lock_sectors[LOCK_HELD], lock_name(LOCK_FREE), lock_worst[LOCK_FREE],
             lock_sectors[LOCK_FREE], lock_name(LOCK_OTHER), lock_worst[LOCK_OTHER], lock_sectors[LOCK_OTHER]);
    figure("sector_latency_cycles", worst);
    if (worst > 14) fail($sformatf("sector latency %0d cycles, above the target of 14", worst));
  endtask

  // A slice is backlogged when its header queue has refused it for a while,
  // or when it has handed over every sector and they have settled.
  task automatic wait_until_backlogged(int n, int limit);
    int low;
    int settled;
    int waited;
    low = 0;
    settled = 0;
    waited = 0;
    while (low < 8 && settled < 16 && waited < limit) begin
      cycles(1);
      waited++;
      if (slice_ready[n] == 1'b0 && slice_valid[n]) low++;
      if (source_done(n)) settled++;
    end
    if (low < 8 && settled < 16) fail($sformatf("slice %0d never backlogged", n));
  endtask

  task automatic start_exact(int n, int which);
    exact_on[n] = 1'b1;
    exact_file[n] = which;
    exact_index[n] = 0;
    exact_misses[n] = 0;
  endtask

  task automatic finish_exact(int n, string what);
    if (exact_on[n] || exact_index[n] != flit_record_count(exact_file[n])) begin
      fail($sformatf("%s: %0d of %0d reference flits seen from slice %0d", what, exact_index[n], flit_record_count(exact_file[n]), n));
    end
    exact_on[n] = 1'b0;
  endtask

  // Every slice offers a stream from the reference model or raw sectors,
  // and all credits are held until every header queue is full.
  task automatic start_backlogged(int even_file, int odd_file, int odd_mode);
    for (int n = 0; n < SLICES; n++) begin
      if (n % 2 == 0) begin
        start_exact(n, even_file);
        start_source(n, SOURCE_RAW_STREAM, raw_stream_count, 0, 100);
      end else if (odd_file >= 0) begin
        start_exact(n, odd_file);
        start_source(n, SOURCE_MIXED_STREAM, mixed_stream_count, 1, 100);
      end else begin
        start_source(n, SOURCE_GENERATED, odd_mode, 1 + (n / 2) % 3, 100, 4);
      end
    end
    for (int n = 0; n < SLICES; n++) wait_until_backlogged(n, 400);
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b0;
  endtask

  task automatic finish_backlogged(string what);
    for (int n = 0; n < SLICES; n++) begin
      if (exact_file[n] >= 0 && (exact_on[n] || exact_index[n] > 0)) finish_exact(n, what);
      exact_index[n] = 0;
    end
  endtask

  function automatic int flits_per_100(int m, int first_packet, int last_packet);
    int flits;
    int sectors;
    flits = 0;
    sectors = 0;
    for (int k = first_packet; k <= last_packet && k < packet_log[m].size(); k++) begin
      flits += packet_log[m][k].flits;
      sectors += packet_log[m][k].sectors;
    end
    if (sectors == 0) return 0;
    return (100 * flits + sectors - 1) / sectors;
  endfunction

  task automatic run_raw();
    int flits;
    int sectors;
    int ratio;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 16;
      net_turnaround[m] = 0;
      net_drain_pct[m] = 100;
      net_hold[m] = 1'b1;
    end
    power_up();

    // the model's raw stream on the even slices, raw sectors to ports 1 to 3 on the odd ones
    start_backlogged(RAW_MF10, -1, 96);
    wait_sources_done(3000);
    drain();
    finish_backlogged("raw stream, MAX_FLITS 10");
    flits = 0;
    sectors = 0;
    for (int m = 0; m < PORTS; m++) begin
      for (int k = 0; k < packet_log[m].size(); k++) begin
        flits += packet_log[m][k].flits;
        sectors += packet_log[m][k].sectors;
        if (packet_log[m][k].flits != 10 || packet_log[m][k].sectors != 8) begin
          fail($sformatf("port %0d packet %0d from slice %0d has %0d flits and %0d raw sectors, expected 10 and 8",
                         m, k, packet_log[m][k].src, packet_log[m][k].flits, packet_log[m][k].sectors));
        end
      end
    end
    ratio = sectors == 0 ? 0 : (100 * flits + sectors - 1) / sectors;
    $display("raw: %0d flits for %0d sectors from eight slices", flits, sectors);
    figure("raw_flits_per_100_sectors", ratio);
    if (ratio > 125) fail($sformatf("raw streams take %0d flits per 100 sectors, above the target of 125", ratio));
    check_counters("after the raw streams");
  endtask

  task automatic check_alternation(int m, int first, int a, int b, int sectors_each, int full_flits, int full_sectors, string what);
    int seen [2];
    int which;
    seen[0] = 0;
    seen[1] = 0;
    for (int k = first; k < packet_log[m].size(); k++) begin
      if (seen[0] >= sectors_each || seen[1] >= sectors_each) break;
      if (k > first && packet_log[m][k].src == packet_log[m][k - 1].src) begin
        fail($sformatf("%s: packet %0d on port %0d from slice %0d again while slice %0d waits", what, k, m,
                       packet_log[m][k].src, packet_log[m][k].src == a ? b : a));
      end
      which = packet_log[m][k].src == a ? 0 : 1;
      seen[which] += packet_log[m][k].sectors;
      if (k >= first + 2 && seen[0] < sectors_each && seen[1] < sectors_each
          && (packet_log[m][k].flits != full_flits || packet_log[m][k].sectors != full_sectors)) begin
        fail($sformatf("%s: packet %0d on port %0d has %0d flits and %0d sectors, expected %0d and %0d", what, k, m,
                       packet_log[m][k].flits, packet_log[m][k].sectors, full_flits, full_sectors));
      end
    end
  endtask

  // Holds every port's credits through a core reset, so that the slices
  // fill their header queues before the first flit is built.
  task automatic restart_starved(logic [31:0] max_flits);
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b1;
    core_reset(20);
    write_max_flits(max_flits);
  endtask

  task automatic check_packet_shapes(int first [PORTS], int flits, int sectors, string what);
    for (int m = 0; m < PORTS; m++) begin
      for (int k = first[m]; k < packet_log[m].size(); k++) begin
        if (packet_log[m][k].flits != flits || packet_log[m][k].sectors != sectors) begin
          fail($sformatf("%s: port %0d packet from slice %0d has %0d flits and %0d sectors, expected %0d and %0d",
                         what, m, packet_log[m][k].src, packet_log[m][k].flits, packet_log[m][k].sectors, flits, sectors));
        end
      end
    end
  endtask

  task automatic run_maxflits();
    int first [PORTS];
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 12;
      net_turnaround[m] = 0;
      net_drain_pct[m] = 100;
      net_hold[m] = 1'b1;
    end
    power_up();

    // MAX_FLITS 1, the model's raw and mixed streams with every next sector ready
    write_max_flits(1);
    net_pace[1] = 2;
    start_backlogged(RAW_MF1, MIXED_MF1, 0);
    wait_sources_done(3000);
    drain();
    finish_backlogged("MAX_FLITS 1");

    // MAX_FLITS 3
    restart_starved(3);
    start_backlogged(RAW_MF3, MIXED_MF3, 0);
    wait_sources_done(3000);
    drain();
    finish_backlogged("MAX_FLITS 3");
    net_pace[1] = 0;

    // MAX_FLITS 15 holds twelve raw sectors
    restart_starved(15);
    foreach (first[m]) first[m] = packet_log[m].size();
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_GENERATED, 24, n % PORTS, 100, 4);
    for (int n = 0; n < SLICES; n++) wait_until_backlogged(n, 400);
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b0;
    wait_sources_done(2000);
    drain();
    check_packet_shapes(first, 15, 12, "MAX_FLITS 15, raw sectors");

    // a delta16 sector and twelve raw ones, the last starting in flit 15 and ending in flit 16
    restart_starved(15);
    foreach (first[m]) first[m] = packet_log[m].size();
    for (int n = 0; n < SLICES; n++) begin
      class_script[n].delete();
      for (int k = 0; k < 26; k++) class_script[n].push_back(k % 13 == 0 ? 3 : 4);
      start_source(n, SOURCE_GENERATED, 26, n % PORTS, 100, 4);
    end
    for (int n = 0; n < SLICES; n++) wait_until_backlogged(n, 400);
    for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b0;
    wait_sources_done(2000);
    drain();
    check_packet_shapes(first, 16, 13, "MAX_FLITS 15, a delta16 and twelve raw sectors");

    // MAX_FLITS 10, two slices contend for each port and hand over at packet ends
    write_max_flits(10);
    foreach (first[m]) first[m] = packet_log[m].size();
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_GENERATED, 40, n % PORTS, 100, 4);
    wait_sources_done(2000);
    drain();
    for (int m = 0; m < PORTS; m++) check_alternation(m, first[m], m, m + 4, 40, 10, 8, "contended raw streams, MAX_FLITS 10");

    // MAX_FLITS changed in traffic
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_RANDOM_FILE, -1, 0, 90, GENERATED_MIXED, PORT_RANDOM_RUNS);
    cycles(150);
    write_max_flits(4);
    cycles(150);
    write_max_flits(0);
    cycles(150);
    write_max_flits(32'h1F);
    cycles(150);
    write_max_flits(2);
    cycles(150);
    drain();
    check_limit_hold();
    check_counters("after the MAX_FLITS runs");
  endtask

  // While every slice still has sectors for the port, any eight consecutive
  // packets come from eight different slices.
  task automatic check_round_robin(int m, int first);
    int last_packet [SLICES];
    int end_index;
    for (int n = 0; n < SLICES; n++) last_packet[n] = -1;
    for (int k = first; k < packet_log[m].size(); k++) last_packet[packet_log[m][k].src] = k;
    end_index = packet_log[m].size();
    for (int n = 0; n < SLICES; n++) begin
      if (last_packet[n] < 0) fail($sformatf("no packet from slice %0d on port %0d", n, m));
      else if (last_packet[n] < end_index) end_index = last_packet[n];
    end
    for (int k = first + SLICES; k <= end_index; k++) begin
      for (int j = k - SLICES + 1; j < k; j++) begin
        if (packet_log[m][j].src == packet_log[m][k].src) begin
          fail($sformatf("port %0d packet %0d from slice %0d again within eight packets while every slice waits",
                         m, k - first, packet_log[m][k].src));
        end
      end
    end
    $display("round robin on port %0d checked over packets %0d to %0d", m, SLICES, end_index - first);
  endtask

  task automatic run_contention();
    int first;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 16;
      net_turnaround[m] = 1;
      net_drain_pct[m] = 100;
    end
    power_up();

    // eight slices on one port share it in round-robin order
    first = packet_log[0].size();
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_GENERATED, 96, 0, 100, GENERATED_MIXED);
    wait_sources_done(4000);
    drain();
    check_round_robin(0, first);

    // crossing port sequences, twelve sectors for one port and then one for the other
    for (int round = 0; round < 3; round++) begin
      port_script[2].delete();
      port_script[5].delete();
      for (int k = 0; k < 12; k++) begin
        port_script[2].push_back(0);
        port_script[5].push_back(1);
      end
      port_script[2].push_back(1);
      port_script[5].push_back(0);
      start_source(2, SOURCE_GENERATED, 13, 0, 100, 3, PORT_SCRIPT);
      cycles(round);
      start_source(5, SOURCE_GENERATED, 13, 1, 100, 3, PORT_SCRIPT);
      wait_sources_done(500);
      drain(500);
    end

    // one slice cycles through the ports with every sector, another in reverse
    start_source(6, SOURCE_GENERATED, 64, 0, 100, 3, PORT_CYCLE);
    start_source(7, SOURCE_GENERATED, 64, 0, 100, GENERATED_MIXED, PORT_CYCLE);
    port_current[7] = 2;
    start_source(1, SOURCE_GENERATED, 64, 0, 100, GENERATED_MIXED, PORT_RANDOM_RUNS);
    wait_sources_done(2000);
    drain();

    small_sector_backlogs();
    check_counters("after the contention runs");
  endtask

  // Blocks of small sectors, each on another port than the block before, make
  // flits take zero to four headers at every lane alignment of a deep header
  // queue. Runs of up to nine zero sectors give flits of four headers.
  task automatic script_small_blocks(int n, int sectors);
    int port;
    int size;
    bit zeros;
    port_script[n].delete();
    class_script[n].delete();
    port = $urandom_range(PORTS - 1);
    while (class_script[n].size() < sectors) begin
      port = (port + $urandom_range(PORTS - 1, 1)) % PORTS;
      zeros = $urandom_range(99) < 40;
      size = zeros ? $urandom_range(9, 1) : $urandom_range(4, 1);
      repeat (size) begin
        port_script[n].push_back(port);
        class_script[n].push_back(zeros ? 0 : GENERATED_SMALL);
      end
    end
  endtask

  // paced credits keep the queues deep while they drain
  task automatic small_sector_backlogs();
    for (int round = 0; round < 4; round++) begin
      for (int m = 0; m < PORTS; m++) begin
        net_hold[m] = 1'b1;
        net_pace[m] = round + 1;
      end
      for (int n = 0; n < SLICES; n++) begin
        script_small_blocks(n, 100);
        start_source(n, SOURCE_GENERATED, class_script[n].size(), 0, 100, GENERATED_SMALL, PORT_SCRIPT);
      end
      for (int n = 0; n < SLICES; n++) wait_until_backlogged(n, 400);
      for (int m = 0; m < PORTS; m++) net_hold[m] = 1'b0;
      wait_sources_done(4000);
      drain();
    end
    for (int m = 0; m < PORTS; m++) net_pace[m] = 0;
  endtask

  task automatic run_credits();
    logic [31:0] rdata;
    int count_before;
    int credits_before;
    net_depth[0] = 5;
    net_depth[1] = 9;
    net_depth[2] = 13;
    net_depth[3] = 7;
    for (int m = 0; m < PORTS; m++) begin
      net_turnaround[m] = 2;
      net_drain_pct[m] = 100;
    end

    // credits offered from the first cycle after power-up are ignored, except
    // that a pulse sampled at the edge where ret_link_up rises may count
    net_early = 1'b1;
    power_up();
    net_early = 1'b0;
    cycles(30);
    for (int m = 0; m < PORTS; m++) begin
      register_read(ADDR_CREDIT_COUNT + 8'(m), rdata);
      if (rdata == net_depth[m] + 1) begin
        $display("port %0d counted the pulse sampled at the edge where ret_link_up rose", m);
        net_held[m]++;
      end
    end
    check_counters("credits offered from power-up");

    // port 1 starved of returned credits
    net_hold[1] = 1'b1;
    count_before = flit_total[1];
    credits_before = net_held[1];
    start_source(1, SOURCE_GENERATED, 30, 1, 100, 3);
    cycles(150);
    if (flit_total[1] - count_before != credits_before) begin
      fail($sformatf("port 1 sent %0d flits on %0d credits", flit_total[1] - count_before, credits_before));
    end
    register_read(ADDR_STATUS, rdata);
    if (rdata[1] !== 1'b0 || rdata[9] !== 1'b1) fail($sformatf("STATUS %h while partition 1 waits for credits on port 1", rdata));
    net_hold[1] = 1'b0;
    wait_sources_done(500);
    drain();

    // saturation at 63 and the overflow flags
    for (int m = 0; m < PORTS; m++) net_to_send[m] += 80;
    cycles(100);
    for (int m = 0; m < PORTS; m++) begin
      expect_register(ADDR_CREDIT_COUNT + 8'(m), COUNTER_MAX, $sformatf("saturated credit counter of port %0d", m));
    end
    expect_register(ADDR_CREDIT_OVERFLOW, 32'hF, "overflow flags");
    register_write(ADDR_CREDIT_OVERFLOW, 32'h0);
    expect_register(ADDR_CREDIT_OVERFLOW, 32'hF, "overflow flags after writing zero");
    register_write(ADDR_CREDIT_OVERFLOW, 32'h5);
    expect_register(ADDR_CREDIT_OVERFLOW, 32'hA, "overflow flags after clearing ports 0 and 2");
    register_write(ADDR_CREDIT_OVERFLOW, 32'h2);
    expect_register(ADDR_CREDIT_OVERFLOW, 32'h8, "overflow flags after clearing port 1");
    register_write(ADDR_CREDIT_OVERFLOW, 32'h8);
    expect_register(ADDR_CREDIT_OVERFLOW, 32'h0, "overflow flags after clearing port 3");
    net_to_send[3] += 60;
    cycles(4);
    register_write(ADDR_CREDIT_OVERFLOW, 32'hF);
    cycles(60);
    expect_register(ADDR_CREDIT_OVERFLOW, 32'h8, "overflow flag cleared while credits keep arriving");
    register_write(ADDR_CREDIT_OVERFLOW, 32'h8);
    expect_register(ADDR_CREDIT_OVERFLOW, 32'h0, "overflow flag after the credits stop");
    for (int m = 0; m < PORTS; m++) net_held[m] = owned_ports[m] ? COUNTER_MAX + CREDIT_WINDOW : COUNTER_MAX;

    // the saturated port carries traffic with its 63 credits
    start_source(3, SOURCE_GENERATED, 100, 3, 100, GENERATED_MIXED);
    start_source(0, SOURCE_GENERATED, 100, 0, 100, 3);
    wait_sources_done(1000);
    drain();
    check_counters("after the credit runs");
  endtask

  task automatic run_reset_core();
    logic [31:0] rdata;
    int offsets [6] = '{0, 1, 3, 6, 10, 16};
    int count_before;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 10;
      net_turnaround[m] = 1 + m % 2;
      net_drain_pct[m] = 90;
    end
    power_up();
    header_junk = 1'b1;
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_RANDOM_FILE, -1, 0, 100, GENERATED_MIXED, PORT_RANDOM_RUNS);

    // long core reset in traffic, configuration back to reset values
    write_max_flits(7);
    write_class_enable(4'hE);
    register_write(ADDR_SECTOR_COUNT + 8'd5, 32'd1000);
    cycles(200);
    core_reset(50, 5);
    count_before = sector_total[0];
    cycles(10);
    if (sector_total[0] == count_before) fail("slice 0 takes no sector after the core reset");
    expect_register(ADDR_MAX_FLITS, 32'd10, "MAX_FLITS after a core reset");
    expect_register(ADDR_CLASS_ENABLE, 32'hF, "CLASS_ENABLE after a core reset");
    cycles(200);

    // a two-cycle rst_n pulse in traffic
    core_reset(2, 0);
    cycles(200);

    // register read in flight across a core reset
    for (int k = 0; k < 6; k++) begin
      write_max_flits(7);
      fork
        register_read(ADDR_MAX_FLITS, rdata);
        begin
          @(posedge reg_req);
          cycles(offsets[k]);
          core_reset(30, 3);
        end
      join
      $display("read of MAX_FLITS with a core reset %0d cycles after the request: %0d", offsets[k], rdata);
      if (rdata != 32'd7 && rdata != 32'd10) fail($sformatf("read in flight across a core reset returns %h", rdata));
      cycles(40);
    end

    // a write made during a core reset is taken after it
    fork
      core_reset(120, 15);
      begin
        cycles(20);
        write_class_enable(4'h7);
      end
    join
    expect_register(ADDR_CLASS_ENABLE, 32'h7, "CLASS_ENABLE written during a core reset");
    write_class_enable(4'hF);

    // access in the first cycle after a reset, credits granted anew
    for (int n = 0; n < SLICES; n++) stop_source(n);
    drain();
    fork
      core_reset(40, 15);
      begin
        wait (rst_n == 1'b0);
        wait (link_now == 1'b0);
        wait (link_now == 1'b1);
        register_read(ADDR_ID, rdata);
        if (rdata != ID_VALUE) fail($sformatf("ID read in the first cycle after a core reset returns %h", rdata));
      end
    join
    cycles(30);
    check_counters("credits returned after a core reset");

    // both resets with scan_mode high, which bypasses the reset synchronizers
    scan_mode = 1'b1;
    write_max_flits(5);
    core_reset(20);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    scan_mode = 1'b0;
    cycles(10);
    expect_register(ADDR_MAX_FLITS, 32'd10, "MAX_FLITS after a core reset in scan mode");
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_GENERATED, 40, n % PORTS, 100, GENERATED_MIXED, PORT_RANDOM_RUNS);
    wait_sources_done(2000);
    drain();
    check_counters("after the core resets");
  endtask

  task automatic run_reset_reg();
    logic [31:0] rdata;
    int waited;
    int request_cycle;
    int held_cycle;
    int held_sectors;
    int counted;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 12;
      net_turnaround[m] = 1;
      net_drain_pct[m] = 95;
    end
    power_up();
    for (int n = 0; n < 6; n++) start_source(n, SOURCE_RANDOM_FILE, -1, 0, 90, GENERATED_MIXED, PORT_RANDOM_RUNS);
    cycles(100);

    // reset just after a write request
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_SECTOR_COUNT + 8'd7;
    reg_wdata = 32'h1111;
    reg_current_write = 1'b1;
    reg_req = 1'b1;
    @(negedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;

    // the cut request is abandoned, so its address, data and direction are free
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = 32'hEEEE_EEEE;
    repeat (6) @(negedge reg_clk);
    #0.4;
    reg_rst_n = 1'b1;
    register_read(ADDR_ID, rdata);
    if (rdata != ID_VALUE) fail($sformatf("first read after reg_rst_n returns %h", rdata));
    register_read(ADDR_SECTOR_COUNT + 8'd7, rdata);
    $display("write cut by reg_rst_n one cycle after its request: %s", rdata == 32'h1111 ? "done" : "not done");
    if (rdata != 32'h1111 && rdata != 32'd0) fail($sformatf("SECTOR_COUNT slice 7 reads %h after a cut write", rdata));
    sector_count[7] = rdata;

    // reset after a write is acknowledged
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_SECTOR_COUNT + 8'd6;
    reg_wdata = 32'h2222;
    reg_current_write = 1'b1;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    #0.9;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;

    // no request is taken while reg_rst_n is low
    repeat (4) @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_current_write = 1'b0;
    reg_req = 1'b1;
    repeat (12) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (2) @(negedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    expect_register(ADDR_SECTOR_COUNT + 8'd6, 32'h2222, "write acknowledged before reg_rst_n");
    sector_count[6] = 32'h2222;

    // a read whose acknowledge is cut, then the first request after the reset
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_current_write = 1'b0;
    reg_req = 1'b1;
    repeat (3) @(negedge reg_clk);
    #0.3;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (5) @(negedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    register_read(ADDR_MAX_FLITS, rdata);
    if (rdata != 32'd10) fail($sformatf("first read after reg_rst_n returns MAX_FLITS %h", rdata));

    // a counter write cut by reg_rst_n in traffic
    // The port withdraws the request at its first reg_clk edge in reset, and
    // the core side, already in reset, writes again up to the second clk edge
    // after that. Slice 7 starts with an empty partition, so that it is taken
    // at every edge while the write is repeated.
    start_source(7, SOURCE_GENERATED, -1, 3, 100, 0);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_SECTOR_COUNT + 8'd7;
    reg_wdata = 32'h3333_0000;
    reg_current_write = 1'b1;
    reg_req = 1'b1;
    request_cycle = cycle;
    @(negedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge reg_clk);
        repeat (2) @(posedge clk);
        #0.1;
        held_cycle = cycle;
      end
      begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        reg_wdata = 32'hEEEE_EEEE;
        repeat (6) @(negedge reg_clk);
        #0.4;
        reg_rst_n = 1'b1;
      end
    join

    // a sector is counted at the edge after its transfer
    stop_source(7);
    cycles(4);
    #0.1;
    counted = 0;
    held_sectors = 0;
    foreach (arrival_cycle[7][i]) begin
      if (arrival_cycle[7][i] >= held_cycle) counted++;
      if (arrival_cycle[7][i] > request_cycle && arrival_cycle[7][i] < held_cycle) held_sectors++;
    end
    if (held_sectors == 0) fail("no slice 7 sector is taken while the cut write is held");
    sector_count[7] = 32'h3333_0000 + 32'(counted);
    expect_register(ADDR_SECTOR_COUNT + 8'd7, sector_count[7],
                    $sformatf("SECTOR_COUNT slice 7 after a write cut by reg_rst_n and held to cycle %0d", held_cycle));

    // the register port works on and traffic was never disturbed
    write_class_enable(4'hD);
    cycles(100);
    write_class_enable(4'hF);
    drain();
    reads_cut_by_resets(192);
    check_counters("after the register-port resets");
  endtask

  // Slice 7 streams zero sectors to port 3, so SECTOR_COUNT 7 changes at
  // every edge. Each reg_rst_n falls during a read of it, between the core's
  // acknowledge, within three clk edges after the reg_clk edge that takes the
  // request, and the third reg_clk edge, where reg_ack would rise. The fall
  // steps through that window, and the pause after each reset changes, so
  // that the falls meet clk at every phase.
  task automatic reads_cut_by_resets(int resets);
    logic [31:0] rdata;
    logic [31:0] count_before;
    bit acknowledged;
    int in_flight;
    int returned;
    int sectors_before;
    int cycles_before;
    bit phase_seen [10];
    int phases;
    start_source(7, SOURCE_GENERATED, -1, 3, 100, 0);
    cycles(20);
    sectors_before = sector_total[7];
    cycles_before = cycle;
    in_flight = 0;
    returned = 0;
    foreach (phase_seen[k]) phase_seen[k] = 1'b0;
    for (int k = 0; k < resets; k++) begin
      @(negedge reg_clk);
      reg_write = 1'b0;
      reg_addr = ADDR_SECTOR_COUNT + 8'd7;
      reg_current_write = 1'b0;
      reg_req = 1'b1;
      count_before = sector_count[7];
      #(6.0 + 0.7 * (k % 16));
      if (reg_req && !reg_ack) in_flight++;
      phase_seen[$rtoi(($realtime - clk_rise_ns) / period_ns * 10.0) % 10] = 1'b1;
      reg_rst_n = 1'b0;

      // a read that the port still completes returns a value of the counter
      acknowledged = 1'b0;
      repeat (3) begin
        @(negedge reg_clk);
        if (reg_ack && !acknowledged) begin
          acknowledged = 1'b1;
          rdata = reg_rdata;
        end
        reg_req = 1'b0;
      end
      if (acknowledged) begin
        returned++;
        if (rdata < count_before - 32'd1 || rdata > sector_count[7]) begin
          fail($sformatf("read of SECTOR_COUNT 7 cut by reg_rst_n returns %h, outside %h to %h", rdata, count_before - 32'd1,
                         sector_count[7]));
        end
      end
      @(negedge reg_clk);
      #0.4;
      reg_rst_n = 1'b1;
      repeat (4 + k % 3) @(negedge reg_clk);
    end
    stop_source(7);
    phases = 0;
    foreach (phase_seen[k]) phases += phase_seen[k];
    $display("register-port resets: %0d of %0d fell while a read of SECTOR_COUNT 7 waited for reg_ack, %0d of these reads returned data",
             in_flight, resets, returned);
    $display("register-port resets: the falls met %0d of 10 tenths of the clk period, slice 7 took %0d sectors in %0d cycles",
             phases, sector_total[7] - sectors_before, cycle - cycles_before);
    if (in_flight != resets) fail($sformatf("only %0d of %0d register-port resets fell while a read waited for reg_ack", in_flight, resets));
    if (phases < 10) fail($sformatf("register-port resets met only %0d of 10 tenths of the clk period", phases));
    drain();
  endtask

  task automatic run_disable();
    logic [31:0] rdata;
    int count_before;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = 12;
      net_turnaround[m] = 1;
      net_drain_pct[m] = 90;
    end
    power_up();
    for (int n = 0; n < SLICES; n++) start_source(n, SOURCE_RANDOM_FILE, -1, 0, 95, GENERATED_MIXED, PORT_RANDOM_RUNS);
    cycles(200);

    // one partition disabled in traffic drains and goes idle
    write_control(8'hF7);
    cycles(200);
    register_read(ADDR_STATUS, rdata);
    if (rdata[3] !== 1'b1) fail($sformatf("STATUS %h: disabled partition 3 is not idle", rdata));
    count_before = sector_total[3];
    write_control(8'hFF);
    cycles(100);
    if (sector_total[3] == count_before) fail("partition 3 takes no sector after it is enabled again");

    // two partitions disabled together
    write_control(8'h5A);
    cycles(150);
    register_read(ADDR_STATUS, rdata);
    if ((rdata[7:0] & 8'hA5) !== 8'hA5) fail($sformatf("STATUS %h: disabled partitions are not idle", rdata));
    write_control(8'hFF);
    cycles(100);

    // a class disabled in traffic
    write_class_enable(4'hB);
    cycles(150);
    write_class_enable(4'h6);
    cycles(150);
    write_class_enable(4'hF);
    cycles(100);
    drain();
    check_counters("after the disable runs");
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    logic [7:0] unmapped [16] = '{8'h06, 8'h07, 8'h0C, 8'h0F, 8'h20, 8'h21, 8'h22, 8'h23, 8'h25, 8'h28, 8'h30, 8'h38,
                                 8'h41, 8'h81, 8'h83, 8'hFF};
    int start_count;
    int after_count;
    for (int m = 0; m < PORTS; m++) begin
      net_depth[m] = m == 3 ? 0 : 6;
      net_turnaround[m] = 1;
      net_drain_pct[m] = 100;
    end
    power_up();
    cycles(20);

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'hFF, "CONTROL reset value");
    expect_register(ADDR_CLASS_ENABLE, 32'hF, "CLASS_ENABLE reset value");
    expect_register(ADDR_MAX_FLITS, 32'd10, "MAX_FLITS reset value");
    check_counters("reset values");

    // unmapped addresses one bit away from mapped ones
    foreach (unmapped[k]) register_write(unmapped[k], 32'd0);
    expect_register(ADDR_CONTROL, 32'hFF, "CONTROL after writes to unmapped addresses");
    expect_register(ADDR_CLASS_ENABLE, 32'hF, "CLASS_ENABLE after writes to unmapped addresses");
    expect_register(ADDR_MAX_FLITS, 32'd10, "MAX_FLITS after writes to unmapped addresses");
    foreach (unmapped[k]) register_write(unmapped[k], 32'h5A5A_5A5A);
    foreach (unmapped[k]) expect_register(unmapped[k], 32'd0, "unmapped address");
    check_counters("after writes to unmapped addresses");

    // read-write fields
    write_control(8'h00);
    register_write(ADDR_CONTROL, 32'hFFFF_FF00);
    expect_register(ADDR_CONTROL, 32'h00, "CONTROL bits above 7");
    write_control(8'hA5);
    expect_register(ADDR_CONTROL, 32'hA5, "CONTROL");
    write_control(8'hFF);
    register_write(ADDR_CLASS_ENABLE, 32'hFFFF_FFF5);
    expect_register(ADDR_CLASS_ENABLE, 32'h5, "CLASS_ENABLE bits above 3");
    write_class_enable(4'hA);
    expect_register(ADDR_CLASS_ENABLE, 32'hA, "CLASS_ENABLE");
    write_class_enable(4'hF);
    write_max_flits(0);
    expect_register(ADDR_MAX_FLITS, 32'd1, "MAX_FLITS after a write of zero");
    write_max_flits(32'hFFFF_FFF7);
    expect_register(ADDR_MAX_FLITS, 32'd7, "MAX_FLITS bits above 3");
    write_max_flits(15);
    expect_register(ADDR_MAX_FLITS, 32'd15, "MAX_FLITS");
    write_max_flits(10);

    // read-only registers ignore writes
    register_write(ADDR_ID, 32'd0);
    register_write(ADDR_STATUS, 32'd0);
    register_write(ADDR_CREDIT_COUNT, 32'h3F);
    register_write(ADDR_CREDIT_COUNT + 8'd3, 32'h3F);
    register_write(ADDR_CREDIT_OVERFLOW, 32'hF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_counters("read-only registers after writes");

    // counters are written and wrap
    register_write(ADDR_SECTOR_COUNT, 32'hFFFF_FFFE);
    sector_count[0] = 32'hFFFF_FFFE;
    register_write(ADDR_FLIT_COUNT + 8'd2, 32'h1234_5678);
    flit_count[2] = 32'h1234_5678;
    start_source(0, SOURCE_GENERATED, 5, 2, 100, 4);
    wait_sources_done(200);
    drain();
    expect_register(ADDR_SECTOR_COUNT, 32'd3, "SECTOR_COUNT after wrapping");
    for (int n = 1; n < SLICES; n++) begin
      register_write(ADDR_SECTOR_COUNT + 8'(n), 32'h100 * n);
      sector_count[n] = 32'h100 * n;
    end
    for (int m = 0; m < PORTS; m++) begin
      if (m != 2) begin
        register_write(ADDR_FLIT_COUNT + 8'(m), 32'h1000 * m + 1);
        flit_count[m] = 32'h1000 * m + 1;
      end
    end
    for (int n = 0; n < 6; n++) start_source(n, SOURCE_GENERATED, 30, n % 3, 100, GENERATED_MIXED);
    wait_sources_done(1000);
    drain();
    check_counters("counters after traffic");

    // counters written in traffic
    start_source(1, SOURCE_GENERATED, -1, 1, 100, 3);
    cycles(50);
    start_count = sector_total[1];
    register_write(ADDR_SECTOR_COUNT + 8'd1, 32'h8000_0000);
    after_count = sector_total[1];
    drain();
    register_read(ADDR_SECTOR_COUNT + 8'd1, rdata);
    if (rdata < 32'h8000_0000 + sector_total[1] - after_count || rdata > 32'h8000_0000 + sector_total[1] - start_count) begin
      fail($sformatf("SECTOR_COUNT written in traffic reads %h, expected %h to %h", rdata,
                     32'h8000_0000 + sector_total[1] - after_count, 32'h8000_0000 + sector_total[1] - start_count));
    end
    sector_count[1] = rdata;
    start_source(1, SOURCE_GENERATED, -1, 1, 100, 3);
    cycles(50);
    start_count = flit_total[1];
    register_write(ADDR_FLIT_COUNT + 8'd1, 32'h4000_0000);
    after_count = flit_total[1];
    drain();
    register_read(ADDR_FLIT_COUNT + 8'd1, rdata);
    if (rdata < 32'h4000_0000 + flit_total[1] - after_count || rdata > 32'h4000_0000 + flit_total[1] - start_count) begin
      fail($sformatf("FLIT_COUNT written in traffic reads %h, expected %h to %h", rdata,
                     32'h4000_0000 + flit_total[1] - after_count, 32'h4000_0000 + flit_total[1] - start_count));
    end
    flit_count[1] = rdata;

    // STATUS while a partition waits on the port without credits
    start_source(5, SOURCE_GENERATED, 4, 3, 100, 3);
    cycles(60);
    expect_register(ADDR_STATUS, {20'd0, owned_ports | 4'b1000, 8'hDF}, "STATUS with partition 5 waiting on port 3");
    net_to_send[3] += 6;
    drain();
    check_counters("registers at the end");
  endtask

  // watchdog

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 100;
    #(limit_us * 1000.0);
    $display("BENCH FAIL run %s: watchdog after %0d us", test_name, limit_us);
    $fatal(1, "watchdog");
  end

  // run selection

  initial begin
    int seed;
    errors = 0;
    bench_ready = 1'b0;
    checks_on = 1'b0;
    reg_checks_on = 1'b0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    trace = $test$plusargs("trace");
    ready_traced = 8'd0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // A netlist may start from any state, and the design's own assertions
    // hold only once its resets have taken effect, so they wait for the link.
    $assertoff;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    slice_valid = 8'd0;
    for (int n = 0; n < SLICES; n++) begin
      exact_on[n] = 1'b0;
      exact_file[n] = RAW_MF10;
      exact_index[n] = 0;
      exact_misses[n] = 0;
      slice_header[n] = 64'd0;
      slice_data[n] = 256'd0;
      source_mode[n] = SOURCE_IDLE;
      source_class[n] = GENERATED_MIXED;
      source_remaining[n] = 0;
      source_valid_pct[n] = 100;
      port_mode[n] = PORT_FIXED;
      port_fixed[n] = 0;
      port_run_left[n] = 0;
      port_current[n] = 0;
      source_index[n] = 0;
      source_stride[n] = 1;
      sequence_number[n] = 0;
      have_offer[n] = 1'b0;
      offer_header[n] = 64'd0;
      offer_data[n] = 256'd0;
      offer_measure[n] = 1'b0;
      measure_request[n] = 1'b0;
      measure_all[n] = 1'b0;
      pin_measure[n] = 1'b0;
      transfer_pending[n] = 1'b0;
      transfer_link[n] = 1'b0;
      sector_total[n] = 0;
      sector_count[n] = 32'd0;
      rate_window_sectors[n] = 0;
      sector_latency[n] = -1;
      source_start[n] = 0;
      measured_open[n] = 0;
      measured_lock[n] = LOCK_FREE;
    end
    for (int state = 0; state < 3; state++) begin
      lock_worst[state] = -1;
      lock_sectors[state] = 0;
    end
    ret_credit = 4'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 9'd0;
    header_junk = 1'b0;
    lost_sectors = 0;
    rate_window = 1'b0;
    rate_window_cycles = 0;
    control_now = 8'hFF;
    control_allow = 8'hFF;
    class_now = 4'hF;
    class_pending = 4'hF;
    class_window = 1'b0;
    max_flits_now = 10;
    max_flits_old = 10;
    max_flits_busy = 1'b0;
    max_flits_change_cycle = 0;
    overflow_expect = 4'd0;
    owned_ports = 4'd0;
    link_now = 1'b0;
    link_previous = 1'b0;
    link_low_cycles = 0;
    link_down_cycle = 0;
    link_down_expected = 1'b1;
    reset_check_pending = 1'b0;
    reset_fall_cycle = 0;
    ready_watch = 0;
    ready_seen = 8'd0;
    net_stray_cycles = 0;
    net_early = 1'b0;
    net_up = 1'b0;
    credit_latency_max = 0;
    credit_latency_samples = 0;
    measured_worst = 0;
    for (int m = 0; m < PORTS; m++) begin
      packet_open[m] = 1'b0;
      packet_src[m] = 0;
      packet_flits[m] = 0;
      packet_sectors[m] = 0;
      packet_first_cycle[m] = 0;
      packet_limit[m] = 10;
      packet_limit_low[m] = 10;
      packet_last_order[m] = -1;
      sector_open[m] = 1'b0;
      sector_header[m] = 64'd0;
      sector_units_left[m] = 0;
      sector_unit_index[m] = 0;
      sector_units[m] = 256'd0;
      sector_first_cycle[m] = 0;
      flit_total[m] = 0;
      flit_count[m] = 32'd0;
      port_owner[m] = -1;
      net_depth[m] = 16;
      net_turnaround[m] = 0;
      net_drain_pct[m] = 100;
      net_pace[m] = 0;
      net_last_pulse[m] = 0;
      net_hold[m] = 1'b0;
      net_held[m] = 0;
      net_to_send[m] = 0;
      net_stray_left[m] = 0;
      net_force[m] = 1'b0;
      credit_probe[m] = 1'b0;
      credit_probe_cycle[m] = 0;
      net_force_at[m] = -1;
      net_extra[m] = 0;
      credit_latency_last[m] = -1;
    end
    reg_req_at_edge = 1'b0;
    reg_rst_at_edge = 1'b0;
    reg_ack_previous = 1'b0;
    reg_rdata_previous = 32'd0;
    reg_reset_cycles = 0;
    reg_since_reset = 0;
    reg_current_write = 1'b0;

    load_cases();
    bench_ready = 1'b1;
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "classes": run_classes();
      "rate": run_rate();
      "latency": run_latency();
      "raw": run_raw();
      "maxflits": run_maxflits();
      "contention": run_contention();
      "credits": run_credits();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "disable": run_disable();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
