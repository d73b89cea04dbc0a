// Dictionary-encoding tile
module dcp_tile
  import dcp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [511:0] key_data,
  output logic         code_valid,
  input  logic         code_ready,
  output logic [511:0] code_data,

  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Bursts and protection are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  // Top-level chains 39:32 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  localparam int CONFIG_BITS = 4 + ESTIMATE_BITS + COLUMNS;
  localparam int COMMAND_BITS = 1 + COLUMNS;
  localparam int STATUS_BITS = 2 + SLICES + COLUMNS + 4 * 32 + COLUMNS * ESTIMATE_BITS;

  // Resets
  logic core_rst_n_sync;
  logic core_reset;
  logic fabric_rst_n_sync;
  logic fabric_reset;

  // Key path
  logic                                                       beat_valid;
  logic                                                       skid_valid;
  logic [LANES-1:0][TAG_BITS-1:0]                             beat_tag;
  logic [LANES-1:0]                                           beat_lane_valid;
  logic [LANES-1:0][2:0]                                      beat_slice;
  logic                                                       beat_finish;
  logic [SLICES-1:0][1:0]                                     space;
  logic [SLICES-1:0][1:0]                                     write_count;
  logic [SLICES-1:0][LANE_WRITES_PER_CYCLE-1:0][TAG_BITS-1:0] write_data;
  logic                                                       route_write;
  logic [LANES-1:0][3:0]                                      route_record;
  logic                                                       route_full;
  logic                                                       route_empty;
  logic [3:0]                                                 key_count;
  logic [SLICES-1:0]                                          send;
  logic [SLICES-1:0][TAG_BITS-1:0]                            send_data;
  logic [SLICES-1:0]                                          credit_return;
  logic [SLICES-1:0]                                          fifo_idle;

  // Result path
  logic [SLICES-1:0]                                          result_valid;
  logic [SLICES-1:0][58:0]                                    result_word;
  logic [SLICES-1:0][1:0]                                     result_credit;
  logic [SLICES-1:0][2:0][58:0]                               queue_word;
  logic [SLICES-1:0][1:0]                                     queue_avail;
  logic [SLICES-1:0]                                          queue_empty;
  logic                                                       head_valid;
  logic [LANES-1:0]                                           lane_valid;
  logic [LANES-1:0][2:0]                                      lane_slice;
  logic [LANES-1:0][2:0]                                      lane_rank;
  logic [SLICES-1:0][3:0]                                     slice_total;
  logic                                                       head_pop;
  logic                                                       merge_idle;
  logic [3:0]                                                 found_add;
  logic [3:0]                                                 assigned_add;
  logic [3:0]                                                 plain_add;

  // Slice ports
  logic [SLICES-1:0]                                          slice_rst;
  logic [SLICES-1:0]                                          req_valid;
  logic [SLICES-1:0][KEY_BITS-1:0]                            req_key;
  logic [SLICES-1:0][COLUMN_BITS-1:0]                         req_column;
  logic [SLICES-1:0]                                          req_credit;
  logic [SLICES-1:0]                                          rsp_valid;
  logic [SLICES-1:0][63:0]                                    rsp_word;
  logic [SLICES-1:0][1:0]                                     rsp_credit;
  logic [SLICES-1:0][3:0]                                     cfg_threshold;
  logic [SLICES-1:0][COLUMNS-1:0]                             cfg_plain;
  logic [SLICES-1:0]                                          cfg_clear;
  logic [SLICES-1:0][3:0]                                     slice_stat_column;
  logic [SLICES-1:0][SUM_BITS-1:0]                            slice_stat_sum;
  logic [SLICES-1:0][ZEROS_BITS-1:0]                          slice_stat_zeros;
  logic [SLICES-1:0]                                          slice_stat_table_full;
  logic [SLICES-1:0]                                          slice_stat_ready;
  logic [SLICES-1:0][3:0]                                     stat_column;
  logic [SLICES-1:0][SUM_BITS-1:0]                            stat_sum;
  logic [SLICES-1:0][ZEROS_BITS-1:0]                          stat_zeros;
  logic [SLICES-1:0]                                          stat_table_full;
  logic [SLICES-1:0]                                          stat_ready;

  // Core control and statistics
  logic [3:0]                                                 core_threshold;
  logic [3:0]                                                 slice_threshold;
  logic [ESTIMATE_BITS-1:0]                                   core_limit;
  logic [COLUMNS-1:0]                                         core_force_plain;
  logic [COLUMNS-1:0]                                         auto_plain;
  logic [COLUMNS-1:0]                                         plain_columns;
  logic [COLUMNS-1:0][ESTIMATE_BITS-1:0]                      estimate;
  logic                                                       config_valid;
  logic                                                       command_fresh;
  logic                                                       command_done;
  logic                                                       core_command_clear;
  logic [COLUMNS-1:0]                                         core_command_return;
  logic                                                       key_open;
  logic                                                       slice_clear;
  logic                                                       zeroing;
  logic                                                       clear_busy;
  logic                                                       stats_enable;
  logic                                                       drain_idle;
  logic [31:0]                                                keys;
  logic [31:0]                                                found;
  logic [31:0]                                                assigned;
  logic [31:0]                                                plain;

  // Crossings
  logic [CONFIG_BITS-1:0]                                     config_bus;
  logic                                                       config_request;
  logic                                                       config_acknowledge;
  logic [COMMAND_BITS-1:0]                                    command_bus;
  logic                                                       command_request;
  logic                                                       command_acknowledge;
  logic [STATUS_BITS-1:0]                                     status_bus;
  logic                                                       status_request;
  logic                                                       status_acknowledge;
  logic [STATUS_BITS-1:0]                                     status_data;
  logic                                                       status_valid;

  // Fabric registers
  logic [3:0]                                                 fabric_threshold;
  logic [ESTIMATE_BITS-1:0]                                   fabric_limit;
  logic [COLUMNS-1:0]                                         fabric_force_plain;
  logic                                                       command_start;
  logic                                                       fabric_command_clear;
  logic [COLUMNS-1:0]                                         fabric_command_return;
  logic                                                       command_load;
  logic                                                       command_acknowledged;

  // Synchronise the resets
  dcp_sync #(.WIDTH(1)) u_core_reset_sync (
    .clock   (core_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_sync)
  );

  dcp_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clock   (fabric_clk),
    .async_in(fabric_rst_n),
    .sync_out(fabric_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;
  assign fabric_reset = !fabric_rst_n_sync;

  // Pass-through bus
  logic         pt_middle_valid;
  logic [511:0] pt_middle_data;

  dcp_tile_pt_stage #(.WIDTH(512)) u_pt_stage1 (
    .clock    (core_clk),
    .scan_en  (scan_en),
    .in_valid (pt_in_valid),
    .in_data  (pt_in_data),
    .out_valid(pt_middle_valid),
    .out_data (pt_middle_data)
  );

  dcp_tile_pt_stage #(.WIDTH(512)) u_pt_stage2 (
    .clock    (core_clk),
    .scan_en  (scan_en),
    .in_valid (pt_middle_valid),
    .in_data  (pt_middle_data),
    .out_valid(pt_out_valid),
    .out_data (pt_out_data)
  );

  // Key input and distributor
  dcp_tile_key_input u_key_input (
    .clock     (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .open      (key_open),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key_data  (key_data),
    .finish    (beat_finish),
    .beat_valid(beat_valid),
    .skid_valid(skid_valid),
    .beat_tag  (beat_tag),
    .beat_lane_valid(beat_lane_valid),
    .beat_slice(beat_slice)
  );

  dcp_tile_distributor u_distributor (
    .clock       (core_clk),
    .reset       (core_reset),
    .beat_valid  (beat_valid),
    .beat_tag    (beat_tag),
    .beat_lane_valid(beat_lane_valid),
    .beat_slice  (beat_slice),
    .space       (space),
    .route_full  (route_full),
    .finish      (beat_finish),
    .write_count (write_count),
    .write_data  (write_data),
    .route_write (route_write),
    .route_record(route_record),
    .key_count  (key_count)
  );

  dcp_tile_route_fifo u_route_fifo (
    .clock       (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (route_write),
    .write_record(route_record),
    .full        (route_full),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .lane_valid  (lane_valid),
    .lane_slice  (lane_slice),
    .lane_rank   (lane_rank),
    .slice_total (slice_total),
    .empty       (route_empty)
  );


  dcp_tile_request_fifo u_request_fifo0 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[0]),
    .write_data    (write_data[0]),
    .space         (space[0]),
    .credit_return (credit_return[0]),
    .result_arrived(result_valid[0]),
    .send          (send[0]),
    .send_data     (send_data[0]),
    .idle          (fifo_idle[0])
  );


  dcp_tile_request_fifo u_request_fifo1 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[1]),
    .write_data    (write_data[1]),
    .space         (space[1]),
    .credit_return (credit_return[1]),
    .result_arrived(result_valid[1]),
    .send          (send[1]),
    .send_data     (send_data[1]),
    .idle          (fifo_idle[1])
  );


  dcp_tile_request_fifo u_request_fifo2 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[2]),
    .write_data    (write_data[2]),
    .space         (space[2]),
    .credit_return (credit_return[2]),
    .result_arrived(result_valid[2]),
    .send          (send[2]),
    .send_data     (send_data[2]),
    .idle          (fifo_idle[2])
  );


  dcp_tile_request_fifo u_request_fifo3 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[3]),
    .write_data    (write_data[3]),
    .space         (space[3]),
    .credit_return (credit_return[3]),
    .result_arrived(result_valid[3]),
    .send          (send[3]),
    .send_data     (send_data[3]),
    .idle          (fifo_idle[3])
  );


  dcp_tile_request_fifo u_request_fifo4 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[4]),
    .write_data    (write_data[4]),
    .space         (space[4]),
    .credit_return (credit_return[4]),
    .result_arrived(result_valid[4]),
    .send          (send[4]),
    .send_data     (send_data[4]),
    .idle          (fifo_idle[4])
  );


  dcp_tile_request_fifo u_request_fifo5 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[5]),
    .write_data    (write_data[5]),
    .space         (space[5]),
    .credit_return (credit_return[5]),
    .result_arrived(result_valid[5]),
    .send          (send[5]),
    .send_data     (send_data[5]),
    .idle          (fifo_idle[5])
  );


  dcp_tile_request_fifo u_request_fifo6 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[6]),
    .write_data    (write_data[6]),
    .space         (space[6]),
    .credit_return (credit_return[6]),
    .result_arrived(result_valid[6]),
    .send          (send[6]),
    .send_data     (send_data[6]),
    .idle          (fifo_idle[6])
  );


  dcp_tile_request_fifo u_request_fifo7 (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_count   (write_count[7]),
    .write_data    (write_data[7]),
    .space         (space[7]),
    .credit_return (credit_return[7]),
    .result_arrived(result_valid[7]),
    .send          (send[7]),
    .send_data     (send_data[7]),
    .idle          (fifo_idle[7])
  );


  // Result queues and merge

  dcp_tile_result_queue u_result_queue0 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[0]),
    .write_word (result_word[0]),
    .pop        (result_credit[0]),
    .word       (queue_word[0]),
    .avail      (queue_avail[0]),
    .empty      (queue_empty[0])
  );


  dcp_tile_result_queue u_result_queue1 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[1]),
    .write_word (result_word[1]),
    .pop        (result_credit[1]),
    .word       (queue_word[1]),
    .avail      (queue_avail[1]),
    .empty      (queue_empty[1])
  );


  dcp_tile_result_queue u_result_queue2 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[2]),
    .write_word (result_word[2]),
    .pop        (result_credit[2]),
    .word       (queue_word[2]),
    .avail      (queue_avail[2]),
    .empty      (queue_empty[2])
  );


  dcp_tile_result_queue u_result_queue3 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[3]),
    .write_word (result_word[3]),
    .pop        (result_credit[3]),
    .word       (queue_word[3]),
    .avail      (queue_avail[3]),
    .empty      (queue_empty[3])
  );


  dcp_tile_result_queue u_result_queue4 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[4]),
    .write_word (result_word[4]),
    .pop        (result_credit[4]),
    .word       (queue_word[4]),
    .avail      (queue_avail[4]),
    .empty      (queue_empty[4])
  );


  dcp_tile_result_queue u_result_queue5 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[5]),
    .write_word (result_word[5]),
    .pop        (result_credit[5]),
    .word       (queue_word[5]),
    .avail      (queue_avail[5]),
    .empty      (queue_empty[5])
  );


  dcp_tile_result_queue u_result_queue6 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[6]),
    .write_word (result_word[6]),
    .pop        (result_credit[6]),
    .word       (queue_word[6]),
    .avail      (queue_avail[6]),
    .empty      (queue_empty[6])
  );


  dcp_tile_result_queue u_result_queue7 (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_valid(result_valid[7]),
    .write_word (result_word[7]),
    .pop        (result_credit[7]),
    .word       (queue_word[7]),
    .avail      (queue_avail[7]),
    .empty      (queue_empty[7])
  );


  dcp_tile_merge u_merge (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .lane_valid    (lane_valid),
    .lane_slice    (lane_slice),
    .lane_rank     (lane_rank),
    .slice_total   (slice_total),
    .head_pop      (head_pop),
    .queue_word    (queue_word),
    .queue_avail   (queue_avail),
    .queue_pop     (result_credit),
    .code_valid    (code_valid),
    .code_ready    (code_ready),
    .code_data     (code_data),
    .found_count   (found_add),
    .assigned_count(assigned_add),
    .plain_count   (plain_add),
    .idle          (merge_idle)
  );

  // Core control
  assign drain_idle = !beat_valid && !skid_valid && (fifo_idle == '1) && route_empty && merge_idle
                      && (queue_empty == '1) && (rsp_credit == '0);

  dcp_tile_control u_control (
    .clock        (core_clk),
    .reset        (core_reset),
    .config_valid (config_valid),
    .command_fresh(command_fresh),
    .command_clear(core_command_clear),
    .command_done (command_done),
    .drain_idle   (drain_idle),
    .key_ready    (key_ready),
    .stat_ready   (stat_ready),
    .key_open     (key_open),
    .slice_clear  (slice_clear),
    .zeroing      (zeroing),
    .clear_busy   (clear_busy),
    .stats_enable (stats_enable),
    .beat_taken   (route_write),
    .code_taken   (code_valid & code_ready),
    .keys_add     (key_count),
    .found_add    (found_add),
    .assigned_add (assigned_add),
    .plain_add    (plain_add),
    .keys         (keys),
    .found        (found),
    .assigned     (assigned),
    .plain        (plain)
  );

  dcp_tile_stats u_stats (
    .clock       (core_clk),
    .reset       (core_reset),
    .restart     (zeroing),
    .enable      (stats_enable),
    .limit       (core_limit),
    .stat_column (stat_column),
    .stat_sum    (stat_sum),
    .stat_zeros  (stat_zeros),
    .return_valid(command_fresh),
    .return_mask (core_command_return),
    .estimate    (estimate),
    .auto_plain  (auto_plain)
  );

  // A threshold of 0 acts as 1
  assign slice_threshold = (core_threshold == 4'd0) ? 4'd1 : core_threshold;
  assign plain_columns = core_force_plain | auto_plain;

  // Configuration crossing
  /* verilator lint_off PINCONNECTEMPTY */
  dcp_tile_bundle_send #(.WIDTH(CONFIG_BITS)) u_config_send (
    .clock       (fabric_clk),
    .reset       (fabric_reset),
    .scan_en     (scan_en),
    .start       (1'b1),
    .load_data   ({fabric_threshold, fabric_limit, fabric_force_plain}),
    .bus         (config_bus),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .load        (),
    .acknowledged()
  );

  dcp_tile_bundle_receive #(.WIDTH(CONFIG_BITS)) u_config_receive (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .bus        (config_bus),
    .request    (config_request),
    .finish     (1'b1),
    .acknowledge(config_acknowledge),
    .data       ({core_threshold, core_limit, core_force_plain}),
    .fresh      (),
    .valid      (config_valid)
  );

  // Command crossing
  dcp_tile_bundle_send #(.WIDTH(COMMAND_BITS)) u_command_send (
    .clock       (fabric_clk),
    .reset       (fabric_reset),
    .scan_en     (scan_en),
    .start       (command_start),
    .load_data   ({fabric_command_clear, fabric_command_return}),
    .bus         (command_bus),
    .request     (command_request),
    .acknowledge (command_acknowledge),
    .load        (command_load),
    .acknowledged(command_acknowledged)
  );

  dcp_tile_bundle_receive #(.WIDTH(COMMAND_BITS)) u_command_receive (
    .clock      (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .bus        (command_bus),
    .request    (command_request),
    .finish     (command_done),
    .acknowledge(command_acknowledge),
    .data       ({core_command_clear, core_command_return}),
    .fresh      (command_fresh),
    .valid      ()
  );

  // Status crossing
  dcp_tile_bundle_send #(.WIDTH(STATUS_BITS)) u_status_send (
    .clock       (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .start       (1'b1),
    .load_data   ({key_open, clear_busy, stat_table_full, auto_plain, keys, found, assigned, plain, estimate}),
    .bus         (status_bus),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .load        (),
    .acknowledged()
  );

  dcp_tile_bundle_receive #(.WIDTH(STATUS_BITS)) u_status_receive (
    .clock      (fabric_clk),
    .reset      (fabric_reset),
    .scan_en    (scan_en),
    .bus        (status_bus),
    .request    (status_request),
    .finish     (1'b1),
    .acknowledge(status_acknowledge),
    .data       (status_data),
    .fresh      (),
    .valid      (status_valid)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // AHB-Lite registers
  dcp_tile_registers u_registers (
    .clock               (fabric_clk),
    .reset               (fabric_reset),
    .reset_n_pin         (fabric_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .threshold           (fabric_threshold),
    .limit               (fabric_limit),
    .force_plain         (fabric_force_plain),
    .command_start       (command_start),
    .command_clear       (fabric_command_clear),
    .command_return      (fabric_command_return),
    .command_load        (command_load),
    .command_acknowledged(command_acknowledged),
    .status_valid        (status_valid),
    .status_ready        (status_data[STATUS_BITS-1]),
    .status_clear_busy   (status_data[STATUS_BITS-2]),
    .status_table_full   (status_data[STATUS_BITS-3 -: SLICES]),
    .status_auto_plain   (status_data[STATUS_BITS-3-SLICES -: COLUMNS]),
    .status_keys         (status_data[4*32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
    .status_found        (status_data[3*32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
    .status_assigned     (status_data[2*32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
    .status_plain        (status_data[32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
    .status_estimate     (status_data[COLUMNS*ESTIMATE_BITS-1:0])
  );

  // Slices and their port registers

  dcp_tile_slice_port u_port0 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[0]),
    .send_data      (send_data[0]),
    .credit_return  (credit_return[0]),
    .result_valid   (result_valid[0]),
    .result_word    (result_word[0]),
    .result_credit  (result_credit[0]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[0]),
    .sum            (stat_sum[0]),
    .zeros          (stat_zeros[0]),
    .table_full     (stat_table_full[0]),
    .ready          (stat_ready[0]),
    .slice_rst      (slice_rst[0]),
    .req_valid      (req_valid[0]),
    .req_key        (req_key[0]),
    .req_column     (req_column[0]),
    .req_credit     (req_credit[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_word       (rsp_word[0]),
    .rsp_credit     (rsp_credit[0]),
    .cfg_threshold  (cfg_threshold[0]),
    .cfg_plain      (cfg_plain[0]),
    .cfg_clear      (cfg_clear[0]),
    .stat_column    (slice_stat_column[0]),
    .stat_sum       (slice_stat_sum[0]),
    .stat_zeros     (slice_stat_zeros[0]),
    .stat_table_full(slice_stat_table_full[0]),
    .stat_ready     (slice_stat_ready[0])
  );

  dcp_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[0]),
    .req_valid      (req_valid[0]),
    .req_key        (req_key[0]),
    .req_column     (req_column[0]),
    .req_credit     (req_credit[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_word       (rsp_word[0]),
    .rsp_credit     (rsp_credit[0]),
    .cfg_threshold  (cfg_threshold[0]),
    .cfg_plain      (cfg_plain[0]),
    .cfg_clear      (cfg_clear[0]),
    .stat_column    (slice_stat_column[0]),
    .stat_sum       (slice_stat_sum[0]),
    .stat_zeros     (slice_stat_zeros[0]),
    .stat_table_full(slice_stat_table_full[0]),
    .stat_ready     (slice_stat_ready[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );


  dcp_tile_slice_port u_port1 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[1]),
    .send_data      (send_data[1]),
    .credit_return  (credit_return[1]),
    .result_valid   (result_valid[1]),
    .result_word    (result_word[1]),
    .result_credit  (result_credit[1]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[1]),
    .sum            (stat_sum[1]),
    .zeros          (stat_zeros[1]),
    .table_full     (stat_table_full[1]),
    .ready          (stat_ready[1]),
    .slice_rst      (slice_rst[1]),
    .req_valid      (req_valid[1]),
    .req_key        (req_key[1]),
    .req_column     (req_column[1]),
    .req_credit     (req_credit[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_word       (rsp_word[1]),
    .rsp_credit     (rsp_credit[1]),
    .cfg_threshold  (cfg_threshold[1]),
    .cfg_plain      (cfg_plain[1]),
    .cfg_clear      (cfg_clear[1]),
    .stat_column    (slice_stat_column[1]),
    .stat_sum       (slice_stat_sum[1]),
    .stat_zeros     (slice_stat_zeros[1]),
    .stat_table_full(slice_stat_table_full[1]),
    .stat_ready     (slice_stat_ready[1])
  );

  dcp_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[1]),
    .req_valid      (req_valid[1]),
    .req_key        (req_key[1]),
    .req_column     (req_column[1]),
    .req_credit     (req_credit[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_word       (rsp_word[1]),
    .rsp_credit     (rsp_credit[1]),
    .cfg_threshold  (cfg_threshold[1]),
    .cfg_plain      (cfg_plain[1]),
    .cfg_clear      (cfg_clear[1]),
    .stat_column    (slice_stat_column[1]),
    .stat_sum       (slice_stat_sum[1]),
    .stat_zeros     (slice_stat_zeros[1]),
    .stat_table_full(slice_stat_table_full[1]),
    .stat_ready     (slice_stat_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );


  dcp_tile_slice_port u_port2 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[2]),
    .send_data      (send_data[2]),
    .credit_return  (credit_return[2]),
    .result_valid   (result_valid[2]),
    .result_word    (result_word[2]),
    .result_credit  (result_credit[2]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[2]),
    .sum            (stat_sum[2]),
    .zeros          (stat_zeros[2]),
    .table_full     (stat_table_full[2]),
    .ready          (stat_ready[2]),
    .slice_rst      (slice_rst[2]),
    .req_valid      (req_valid[2]),
    .req_key        (req_key[2]),
    .req_column     (req_column[2]),
    .req_credit     (req_credit[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_word       (rsp_word[2]),
    .rsp_credit     (rsp_credit[2]),
    .cfg_threshold  (cfg_threshold[2]),
    .cfg_plain      (cfg_plain[2]),
    .cfg_clear      (cfg_clear[2]),
    .stat_column    (slice_stat_column[2]),
    .stat_sum       (slice_stat_sum[2]),
    .stat_zeros     (slice_stat_zeros[2]),
    .stat_table_full(slice_stat_table_full[2]),
    .stat_ready     (slice_stat_ready[2])
  );

  dcp_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[2]),
    .req_valid      (req_valid[2]),
    .req_key        (req_key[2]),
    .req_column     (req_column[2]),
    .req_credit     (req_credit[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_word       (rsp_word[2]),
    .rsp_credit     (rsp_credit[2]),
    .cfg_threshold  (cfg_threshold[2]),
    .cfg_plain      (cfg_plain[2]),
    .cfg_clear      (cfg_clear[2]),
    .stat_column    (slice_stat_column[2]),
    .stat_sum       (slice_stat_sum[2]),
    .stat_zeros     (slice_stat_zeros[2]),
    .stat_table_full(slice_stat_table_full[2]),
    .stat_ready     (slice_stat_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );


  dcp_tile_slice_port u_port3 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[3]),
    .send_data      (send_data[3]),
    .credit_return  (credit_return[3]),
    .result_valid   (result_valid[3]),
    .result_word    (result_word[3]),
    .result_credit  (result_credit[3]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[3]),
    .sum            (stat_sum[3]),
    .zeros          (stat_zeros[3]),
    .table_full     (stat_table_full[3]),
    .ready          (stat_ready[3]),
    .slice_rst      (slice_rst[3]),
    .req_valid      (req_valid[3]),
    .req_key        (req_key[3]),
    .req_column     (req_column[3]),
    .req_credit     (req_credit[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_word       (rsp_word[3]),
    .rsp_credit     (rsp_credit[3]),
    .cfg_threshold  (cfg_threshold[3]),
    .cfg_plain      (cfg_plain[3]),
    .cfg_clear      (cfg_clear[3]),
    .stat_column    (slice_stat_column[3]),
    .stat_sum       (slice_stat_sum[3]),
    .stat_zeros     (slice_stat_zeros[3]),
    .stat_table_full(slice_stat_table_full[3]),
    .stat_ready     (slice_stat_ready[3])
  );

  dcp_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[3]),
    .req_valid      (req_valid[3]),
    .req_key        (req_key[3]),
    .req_column     (req_column[3]),
    .req_credit     (req_credit[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_word       (rsp_word[3]),
    .rsp_credit     (rsp_credit[3]),
    .cfg_threshold  (cfg_threshold[3]),
    .cfg_plain      (cfg_plain[3]),
    .cfg_clear      (cfg_clear[3]),
    .stat_column    (slice_stat_column[3]),
    .stat_sum       (slice_stat_sum[3]),
    .stat_zeros     (slice_stat_zeros[3]),
    .stat_table_full(slice_stat_table_full[3]),
    .stat_ready     (slice_stat_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );


  dcp_tile_slice_port u_port4 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[4]),
    .send_data      (send_data[4]),
    .credit_return  (credit_return[4]),
    .result_valid   (result_valid[4]),
    .result_word    (result_word[4]),
    .result_credit  (result_credit[4]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[4]),
    .sum            (stat_sum[4]),
    .zeros          (stat_zeros[4]),
    .table_full     (stat_table_full[4]),
    .ready          (stat_ready[4]),
    .slice_rst      (slice_rst[4]),
    .req_valid      (req_valid[4]),
    .req_key        (req_key[4]),
    .req_column     (req_column[4]),
    .req_credit     (req_credit[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_word       (rsp_word[4]),
    .rsp_credit     (rsp_credit[4]),
    .cfg_threshold  (cfg_threshold[4]),
    .cfg_plain      (cfg_plain[4]),
    .cfg_clear      (cfg_clear[4]),
    .stat_column    (slice_stat_column[4]),
    .stat_sum       (slice_stat_sum[4]),
    .stat_zeros     (slice_stat_zeros[4]),
    .stat_table_full(slice_stat_table_full[4]),
    .stat_ready     (slice_stat_ready[4])
  );

  dcp_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[4]),
    .req_valid      (req_valid[4]),
    .req_key        (req_key[4]),
    .req_column     (req_column[4]),
    .req_credit     (req_credit[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_word       (rsp_word[4]),
    .rsp_credit     (rsp_credit[4]),
    .cfg_threshold  (cfg_threshold[4]),
    .cfg_plain      (cfg_plain[4]),
    .cfg_clear      (cfg_clear[4]),
    .stat_column    (slice_stat_column[4]),
    .stat_sum       (slice_stat_sum[4]),
    .stat_zeros     (slice_stat_zeros[4]),
    .stat_table_full(slice_stat_table_full[4]),
    .stat_ready     (slice_stat_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );


  dcp_tile_slice_port u_port5 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[5]),
    .send_data      (send_data[5]),
    .credit_return  (credit_return[5]),
    .result_valid   (result_valid[5]),
    .result_word    (result_word[5]),
    .result_credit  (result_credit[5]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[5]),
    .sum            (stat_sum[5]),
    .zeros          (stat_zeros[5]),
    .table_full     (stat_table_full[5]),
    .ready          (stat_ready[5]),
    .slice_rst      (slice_rst[5]),
    .req_valid      (req_valid[5]),
    .req_key        (req_key[5]),
    .req_column     (req_column[5]),
    .req_credit     (req_credit[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_word       (rsp_word[5]),
    .rsp_credit     (rsp_credit[5]),
    .cfg_threshold  (cfg_threshold[5]),
    .cfg_plain      (cfg_plain[5]),
    .cfg_clear      (cfg_clear[5]),
    .stat_column    (slice_stat_column[5]),
    .stat_sum       (slice_stat_sum[5]),
    .stat_zeros     (slice_stat_zeros[5]),
    .stat_table_full(slice_stat_table_full[5]),
    .stat_ready     (slice_stat_ready[5])
  );

  dcp_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[5]),
    .req_valid      (req_valid[5]),
    .req_key        (req_key[5]),
    .req_column     (req_column[5]),
    .req_credit     (req_credit[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_word       (rsp_word[5]),
    .rsp_credit     (rsp_credit[5]),
    .cfg_threshold  (cfg_threshold[5]),
    .cfg_plain      (cfg_plain[5]),
    .cfg_clear      (cfg_clear[5]),
    .stat_column    (slice_stat_column[5]),
    .stat_sum       (slice_stat_sum[5]),
    .stat_zeros     (slice_stat_zeros[5]),
    .stat_table_full(slice_stat_table_full[5]),
    .stat_ready     (slice_stat_ready[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );


  dcp_tile_slice_port u_port6 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[6]),
    .send_data      (send_data[6]),
    .credit_return  (credit_return[6]),
    .result_valid   (result_valid[6]),
    .result_word    (result_word[6]),
    .result_credit  (result_credit[6]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[6]),
    .sum            (stat_sum[6]),
    .zeros          (stat_zeros[6]),
    .table_full     (stat_table_full[6]),
    .ready          (stat_ready[6]),
    .slice_rst      (slice_rst[6]),
    .req_valid      (req_valid[6]),
    .req_key        (req_key[6]),
    .req_column     (req_column[6]),
    .req_credit     (req_credit[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_word       (rsp_word[6]),
    .rsp_credit     (rsp_credit[6]),
    .cfg_threshold  (cfg_threshold[6]),
    .cfg_plain      (cfg_plain[6]),
    .cfg_clear      (cfg_clear[6]),
    .stat_column    (slice_stat_column[6]),
    .stat_sum       (slice_stat_sum[6]),
    .stat_zeros     (slice_stat_zeros[6]),
    .stat_table_full(slice_stat_table_full[6]),
    .stat_ready     (slice_stat_ready[6])
  );

  dcp_slice u_slice6 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[6]),
    .req_valid      (req_valid[6]),
    .req_key        (req_key[6]),
    .req_column     (req_column[6]),
    .req_credit     (req_credit[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_word       (rsp_word[6]),
    .rsp_credit     (rsp_credit[6]),
    .cfg_threshold  (cfg_threshold[6]),
    .cfg_plain      (cfg_plain[6]),
    .cfg_clear      (cfg_clear[6]),
    .stat_column    (slice_stat_column[6]),
    .stat_sum       (slice_stat_sum[6]),
    .stat_zeros     (slice_stat_zeros[6]),
    .stat_table_full(slice_stat_table_full[6]),
    .stat_ready     (slice_stat_ready[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );


  dcp_tile_slice_port u_port7 (
    .clock          (core_clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .send           (send[7]),
    .send_data      (send_data[7]),
    .credit_return  (credit_return[7]),
    .result_valid   (result_valid[7]),
    .result_word    (result_word[7]),
    .result_credit  (result_credit[7]),
    .threshold      (slice_threshold),
    .plain          (plain_columns),
    .clear          (slice_clear),
    .column         (stat_column[7]),
    .sum            (stat_sum[7]),
    .zeros          (stat_zeros[7]),
    .table_full     (stat_table_full[7]),
    .ready          (stat_ready[7]),
    .slice_rst      (slice_rst[7]),
    .req_valid      (req_valid[7]),
    .req_key        (req_key[7]),
    .req_column     (req_column[7]),
    .req_credit     (req_credit[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_word       (rsp_word[7]),
    .rsp_credit     (rsp_credit[7]),
    .cfg_threshold  (cfg_threshold[7]),
    .cfg_plain      (cfg_plain[7]),
    .cfg_clear      (cfg_clear[7]),
    .stat_column    (slice_stat_column[7]),
    .stat_sum       (slice_stat_sum[7]),
    .stat_zeros     (slice_stat_zeros[7]),
    .stat_table_full(slice_stat_table_full[7]),
    .stat_ready     (slice_stat_ready[7])
  );

  dcp_slice u_slice7 (
    .core_clk       (core_clk),
    .core_rst       (slice_rst[7]),
    .req_valid      (req_valid[7]),
    .req_key        (req_key[7]),
    .req_column     (req_column[7]),
    .req_credit     (req_credit[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_word       (rsp_word[7]),
    .rsp_credit     (rsp_credit[7]),
    .cfg_threshold  (cfg_threshold[7]),
    .cfg_plain      (cfg_plain[7]),
    .cfg_clear      (cfg_clear[7]),
    .stat_column    (slice_stat_column[7]),
    .stat_sum       (slice_stat_sum[7]),
    .stat_zeros     (slice_stat_zeros[7]),
    .stat_table_full(slice_stat_table_full[7]),
    .stat_ready     (slice_stat_ready[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );


  assign scan_out[39:32] = '0;

endmodule
