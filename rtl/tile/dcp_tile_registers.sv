// AHB-Lite registers
module dcp_tile_registers
  import dcp_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  reset_n_pin,
  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                            ahb_htrans,
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  input  logic [31:0]                           ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic                                  ahb_hresp,
  output logic [31:0]                           ahb_hrdata,
  output logic [3:0]                            threshold,
  output logic [ESTIMATE_BITS-1:0]              limit,
  output logic [COLUMNS-1:0]                    force_plain,
  output logic                                  command_start,
  output logic                                  command_clear,
  output logic [COLUMNS-1:0]                    command_return,
  input  logic                                  command_load,
  input  logic                                  command_acknowledged,
  input  logic                                  status_valid,
  input  logic                                  status_ready,
  input  logic                                  status_clear_busy,
  input  logic [SLICES-1:0]                     status_table_full,
  input  logic [COLUMNS-1:0]                    status_auto_plain,
  input  logic [31:0]                           status_keys,
  input  logic [31:0]                           status_found,
  input  logic [31:0]                           status_assigned,
  input  logic [31:0]                           status_plain,
  input  logic [COLUMNS-1:0][ESTIMATE_BITS-1:0] status_estimate
);

  localparam logic [4:0] CONTROL = 5'h00;
  localparam logic [4:0] THRESHOLD = 5'h01;
  localparam logic [4:0] LIMIT = 5'h02;
  localparam logic [4:0] FORCE_PLAIN = 5'h03;
  localparam logic [4:0] AUTO_PLAIN = 5'h04;
  localparam logic [4:0] STATUS = 5'h05;
  localparam logic [4:0] KEYS = 5'h06;
  localparam logic [4:0] FOUND = 5'h07;
  localparam logic [4:0] ASSIGNED = 5'h08;
  localparam logic [4:0] PLAIN = 5'h09;
  localparam logic [4:0] LAST_SCALAR = PLAIN;

  logic        capture;
  logic        mapped;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_error;
  logic [4:0]  phase_index;
  logic        error_second;
  logic        complete;
  logic        write_enable;
  logic        clear_pending;
  logic        clear_in_flight;
  logic [COLUMNS-1:0] return_pending;
  logic [31:0] status_word;

  // Decode the address phase
  assign mapped = (ahb_haddr[11:7] == '0) && (ahb_haddr[6] || ahb_haddr[5:2] <= LAST_SCALAR[3:0]);

  // Take no address phase while fabric_rst_n is low. The pin is read as data
  // here, which is safe because its release is synchronous to fabric_clk.
  assign capture = ahb_hsel & ahb_hready & ahb_htrans[1] & reset_n_pin;

  // Address-phase flops have no reset
  always_ff @(posedge clock) begin
    if (capture) begin
      phase_write <= ahb_hwrite;
      phase_index <= ahb_haddr[6:2];
      phase_error <= !mapped || ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;
    end
  end

  // Hold the data phase in wait states until the reset is released
  assign complete = phase_valid & !reset & (!phase_error | error_second);
  assign ahb_hreadyout = !phase_valid | complete;
  assign ahb_hresp = phase_valid & !reset & phase_error;
  assign write_enable = complete & phase_write & !phase_error & reset_n_pin;

  // Drop a phase only while the pin is low, so that one taken in the two
  // cycles before the synchronised reset is released still completes.
  always_ff @(posedge clock) begin
    if (capture) begin
      phase_valid <= 1'b1;
    end else if (!reset_n_pin || complete) begin
      phase_valid <= 1'b0;
    end
    if (reset || complete) begin
      error_second <= 1'b0;
    end else if (phase_valid && phase_error) begin
      error_second <= 1'b1;
    end
  end

  // Write the configuration and queue commands
  always_ff @(posedge clock) begin
    if (reset) begin
      threshold <= 4'd2;
      limit <= ESTIMATE_BITS'(3072);
      force_plain <= '0;
      clear_pending <= 1'b0;
      clear_in_flight <= 1'b0;
      return_pending <= '0;
    end else begin
      if (command_load) begin
        clear_pending <= 1'b0;
        return_pending <= '0;
        clear_in_flight <= clear_pending;
      end else if (command_acknowledged) begin
        clear_in_flight <= 1'b0;
      end
      if (write_enable) begin
        case (phase_index)
          CONTROL: begin
            if (ahb_hwdata[0]) begin
              clear_pending <= 1'b1;
            end
          end
          THRESHOLD: threshold <= ahb_hwdata[3:0];
          LIMIT: limit <= ahb_hwdata[ESTIMATE_BITS-1:0];
          FORCE_PLAIN: force_plain <= ahb_hwdata[COLUMNS-1:0];
          AUTO_PLAIN: return_pending <= (command_load ? '0 : return_pending) | ahb_hwdata[COLUMNS-1:0];
          default: ;
        endcase
      end
    end
  end

  assign command_start = clear_pending | (return_pending != '0);
  assign command_clear = clear_pending;
  assign command_return = return_pending;

  // Read back
  assign status_word = {16'd0, status_table_full, 6'd0, status_clear_busy, status_ready};

  always_comb begin
    ahb_hrdata = '0;
    if (phase_index[4]) begin
      ahb_hrdata = status_valid ? 32'(status_estimate[phase_index[3:0]]) : '0;
    end else begin
      case (phase_index)
        CONTROL: ahb_hrdata = {31'd0, clear_pending | clear_in_flight};
        THRESHOLD: ahb_hrdata = {28'd0, threshold};
        LIMIT: ahb_hrdata = 32'(limit);
        FORCE_PLAIN: ahb_hrdata = {16'd0, force_plain};
        AUTO_PLAIN: ahb_hrdata = status_valid ? {16'd0, status_auto_plain} : '0;
        STATUS: ahb_hrdata = status_valid ? status_word : '0;
        KEYS: ahb_hrdata = status_valid ? status_keys : '0;
        FOUND: ahb_hrdata = status_valid ? status_found : '0;
        ASSIGNED: ahb_hrdata = status_valid ? status_assigned : '0;
        PLAIN: ahb_hrdata = status_valid ? status_plain : '0;
        default: ;
      endcase
    end
  end

endmodule
