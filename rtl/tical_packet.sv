// Packet decode, registers, status packets and the crossings between the core and the fabric.
module tical_packet (
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_clk,
  input  logic        fab_rst,
  // The unit has no clock gate, and the reserved header bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ready,
  output logic        sts_valid,
  output logic        sts_last,
  output logic [31:0] sts_data,
  input  logic        sts_ready,
  input  logic        slot_start,
  input  logic        res_valid,
  input  logic [23:0] res_gain,
  input  logic [23:0] res_skew,
  input  logic [23:0] res_bw,
  input  logic [2:0]  res_flags,
  input  logic [15:0] res_seq,
  output logic        cfg_enable,
  output logic [7:0]  cfg_window,
  output logic [8:0]  cfg_scale,
  output logic [6:0]  cfg_kmin,
  output logic [6:0]  cfg_kmax
);

  // REGISTER MAP
  localparam logic [7:0]  ADDR_CONTROL = 8'h00;
  localparam logic [7:0]  ADDR_WINDOW  = 8'h01;
  localparam logic [7:0]  ADDR_SCALE   = 8'h02;
  localparam logic [7:0]  ADDR_FIT     = 8'h03;
  localparam logic [7:0]  ADDR_DROPS   = 8'h04;
  localparam logic [7:0]  ADDR_ID      = 8'h05;
  localparam logic [31:0] ID_VALUE     = 32'h5449_4341;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [3:0] CODE_DONE      = 4'd0;
  localparam logic [3:0] CODE_OPCODE    = 4'd1;
  localparam logic [3:0] CODE_LENGTH    = 4'd2;
  localparam logic [3:0] CODE_READ_ONLY = 4'd3;
  localparam logic [3:0] CODE_ADDRESS   = 4'd4;
  localparam logic [3:0] CODE_RANGE     = 4'd5;

  localparam logic [7:0] RESET_WINDOW = 8'd16;
  localparam logic [8:0] RESET_SCALE  = 9'h0FF;
  localparam logic [6:0] RESET_KMIN   = 7'd2;
  localparam logic [6:0] RESET_KMAX   = 7'd117;

  // CORE RESET COPIES
  // Copy 0 is the core reset state seen by the fabric and drives nothing else.
  logic [2:0] core_rst;

  tical_copies #(
    .COPIES (3)
  ) u_core_reset_tree (
    .clk (clk),
    .d   (rst),
    .q   (core_rst)
  );

  // FABRIC RESET COPIES
  // Copy 0 is the fabric reset state seen by the core and drives nothing else.
  logic [4:0] fab_rst_copy;

  tical_copies #(
    .COPIES (5)
  ) u_fab_reset_tree (
    .clk (fab_clk),
    .d   (fab_rst),
    .q   (fab_rst_copy)
  );

  // SYNCHRONIZERS
  logic snap_req;
  logic snap_ack;
  logic result_req;
  logic result_ack;
  logic fab_state_sync;
  logic snap_ack_sync;
  logic core_state_sync;
  logic snap_req_sync;
  logic result_req_sync;

  tical_sync u_sync_fab_state (
    .clk (clk),
    .d   (fab_rst_copy[0]),
    .q   (fab_state_sync)
  );

  tical_sync u_sync_snap_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  tical_sync u_sync_core_state (
    .clk (fab_clk),
    .d   (core_rst[0]),
    .q   (core_state_sync)
  );

  tical_sync u_sync_snap_req (
    .clk (fab_clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  tical_sync u_sync_result_req (
    .clk (fab_clk),
    .d   (result_req),
    .q   (result_req_sync)
  );

  // HOLDING REGISTERS
  // Neither holding register has a reset, so a one-sided reset cannot tear a capture.
  logic        snap_enable;
  logic [7:0]  snap_window;
  logic [8:0]  snap_scale;
  logic [6:0]  snap_kmin;
  logic [6:0]  snap_kmax;
  logic [23:0] hold_gain;
  logic [23:0] hold_skew;
  logic [23:0] hold_bw;
  logic [2:0]  hold_flags;
  logic [15:0] hold_seq;

  // CORE TOGGLES
  logic        core_ignore;
  logic [15:0] core_hold;  // reset cycles seen, one bit a cycle
  logic        snap_ack_seen;
  logic       snap_open;
  logic       snap_arrived;

  // Two copies for each estimate word of the holding register (one a half),
  // one for its flags and sequence number, one for the toggle.
  (* keep *) logic [7:0] result_take_core;

  assign core_ignore  = core_rst[1] || fab_state_sync;
  assign snap_open    = snap_req != snap_ack_seen;
  assign snap_arrived = !core_ignore && snap_ack_sync != snap_ack_seen;

  // A core reset keeps both toggles for 16 cycles, so the fabric sees the reset state first.
  // The hold is a shift register rather than a counter, so it also settles from an unknown start.
  always_ff @(posedge clk) begin
    snap_ack_seen <= snap_ack_sync;
    if (core_rst[1]) begin
      core_hold <= {core_hold[14:0], 1'b1};
      if (core_hold[15]) begin
        snap_req   <= 1'b0;
        result_req <= 1'b0;
      end
    end else begin
      core_hold <= '0;
      if (fab_state_sync) begin
        snap_req   <= 1'b0;
        result_req <= 1'b0;
      end else begin
        if (slot_start && !snap_open) begin
          snap_req <= !snap_req;
        end
        if (result_take_core[7]) begin
          result_req <= !result_req;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst[1]) begin
      result_take_core <= '0;
    end else begin
      result_take_core <= {8{res_valid && !fab_state_sync}};
    end
  end

  // The estimate is taken one cycle after res_valid, from the held result outputs.
  always_ff @(posedge clk) begin
    if (result_take_core[0]) begin
      hold_gain[11:0] <= res_gain[11:0];
    end
    if (result_take_core[1]) begin
      hold_gain[23:12] <= res_gain[23:12];
    end
    if (result_take_core[2]) begin
      hold_skew[11:0] <= res_skew[11:0];
    end
    if (result_take_core[3]) begin
      hold_skew[23:12] <= res_skew[23:12];
    end
    if (result_take_core[4]) begin
      hold_bw[11:0] <= res_bw[11:0];
    end
    if (result_take_core[5]) begin
      hold_bw[23:12] <= res_bw[23:12];
    end
    if (result_take_core[6]) begin
      hold_flags <= res_flags;
      hold_seq   <= res_seq;
    end
  end

  // CORE CONFIGURATION
  always_ff @(posedge clk) begin
    if (core_rst[2]) begin
      cfg_enable <= 1'b0;
      cfg_window <= RESET_WINDOW;
      cfg_scale  <= RESET_SCALE;
      cfg_kmin   <= RESET_KMIN;
      cfg_kmax   <= RESET_KMAX;
    end else if (snap_arrived) begin
      cfg_enable <= snap_enable;
      cfg_window <= snap_window;
      cfg_scale  <= snap_scale;
      cfg_kmin   <= snap_kmin;
      cfg_kmax   <= snap_kmax;
    end
  end

  // FABRIC REGISTERS
  logic        reg_enable;
  logic [7:0]  reg_window;
  logic [8:0]  reg_scale;
  logic [6:0]  reg_kmin;
  logic [6:0]  reg_kmax;
  logic [15:0] reg_drops;

  // REQUEST DECODE
  logic [1:0]  rx_count;  // words taken, 3 for three or more
  logic [3:0]  rx_opcode;
  logic [7:0]  rx_tag;
  logic [7:0]  rx_addr;
  logic [14:0] rx_data;
  logic        rx_take;
  logic        rx_done;
  logic [3:0]  req_opcode;
  logic [7:0]  req_tag;
  logic [7:0]  req_addr;
  logic [14:0] req_data;
  logic        req_write;
  logic        req_length_ok;
  logic        req_range_ok;
  logic [3:0]  req_code;
  logic [31:0] read_value;
  logic [31:0] write_value;

  assign rx_take    = cfg_valid && cfg_ready;
  assign rx_done    = rx_take && cfg_last;
  assign req_opcode = rx_count == 2'd0 ? cfg_data[31:28] : rx_opcode;
  assign req_tag    = rx_count == 2'd0 ? cfg_data[23:16] : rx_tag;
  assign req_addr   = rx_count == 2'd0 ? cfg_data[7:0] : rx_addr;
  assign req_data   = rx_count == 2'd1 ? cfg_data[14:0] : rx_data;
  assign req_write  = req_opcode == OP_WRITE;

  assign req_length_ok = req_write ? rx_count == 2'd1 : rx_count == 2'd0;

  always_comb begin
    req_range_ok = 1'b1;
    if (req_addr == ADDR_WINDOW) begin
      req_range_ok = req_data[7:0] >= 8'd16 && req_data[7:0] <= 8'd128;
    end else if (req_addr == ADDR_FIT) begin
      req_range_ok = req_data[6:0] != '0 && req_data[14:8] != '0;
    end
  end

  always_comb begin
    if (req_opcode != OP_WRITE && req_opcode != OP_READ) begin
      req_code = CODE_OPCODE;
    end else if (!req_length_ok) begin
      req_code = CODE_LENGTH;
    end else if (req_write && (req_addr == ADDR_DROPS || req_addr == ADDR_ID)) begin
      req_code = CODE_READ_ONLY;
    end else if (req_addr > ADDR_ID) begin
      req_code = CODE_ADDRESS;
    end else if (req_write && !req_range_ok) begin
      req_code = CODE_RANGE;
    end else begin
      req_code = CODE_DONE;
    end
  end

  always_comb begin
    unique case (req_addr)
      ADDR_CONTROL: read_value = {31'd0, reg_enable};
      ADDR_WINDOW:  read_value = {24'd0, reg_window};
      ADDR_SCALE:   read_value = {23'd0, reg_scale};
      ADDR_FIT:     read_value = {17'd0, reg_kmax, 1'b0, reg_kmin};
      ADDR_DROPS:   read_value = {16'd0, reg_drops};
      ADDR_ID:      read_value = ID_VALUE;
      default:      read_value = '0;
    endcase
  end

  always_comb begin
    unique case (req_addr)
      ADDR_CONTROL: write_value = {31'd0, req_data[0]};
      ADDR_WINDOW:  write_value = {24'd0, req_data[7:0]};
      ADDR_SCALE:   write_value = {23'd0, req_data[8:0]};
      default:      write_value = {17'd0, req_data[14:8], 1'b0, req_data[6:0]};
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_copy[1]) begin
      rx_count <= '0;
    end else if (rx_done) begin
      rx_count <= '0;
    end else if (rx_take && rx_count != 2'd3) begin
      rx_count <= rx_count + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rx_take && rx_count == 2'd0) begin
      rx_opcode <= cfg_data[31:28];
      rx_tag    <= cfg_data[23:16];
      rx_addr   <= cfg_data[7:0];
    end
    if (rx_take && rx_count == 2'd1) begin
      rx_data <= cfg_data[14:0];
    end
  end

  // The fabric registers take two reset copies, 18 and 14 flops, because a
  // reset flop maps to up to two gate inputs and one copy for all 32 reached
  // 56 sinks. The drop counter has copy 3.
  always_ff @(posedge fab_clk) begin
    if (fab_rst_copy[2]) begin
      reg_enable <= 1'b0;
      reg_window <= RESET_WINDOW;
      reg_scale  <= RESET_SCALE;
    end else if (rx_done && req_write && req_code == CODE_DONE) begin
      unique case (req_addr)
        ADDR_CONTROL: reg_enable <= req_data[0];
        ADDR_WINDOW:  reg_window <= req_data[7:0];
        ADDR_SCALE:   reg_scale  <= req_data[8:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_copy[4]) begin
      reg_kmin <= RESET_KMIN;
      reg_kmax <= RESET_KMAX;
    end else if (rx_done && req_write && req_code == CODE_DONE
                 && req_addr != ADDR_CONTROL && req_addr != ADDR_WINDOW
                 && req_addr != ADDR_SCALE) begin
      reg_kmin <= req_data[6:0];
      reg_kmax <= req_data[14:8];
    end
  end

  // RESPONSE
  logic        resp_open;
  logic [3:0]  resp_code;
  logic [7:0]  resp_tag;
  logic [7:0]  resp_addr;
  logic [31:0] resp_value;
  logic        resp_sent;

  always_ff @(posedge fab_clk) begin
    if (rx_done) begin
      resp_code <= req_code;
      resp_tag  <= req_tag;
      resp_addr <= req_addr;
      if (req_code != CODE_DONE) begin
        resp_value <= '0;
      end else if (req_write) begin
        resp_value <= write_value;
      end else begin
        resp_value <= read_value;
      end
    end
  end

  // FABRIC TOGGLES
  logic       fab_ignore;
  logic [1:0] fab_hold;  // reset cycles seen, one bit a cycle
  logic       snap_event;
  logic       result_event;

  // Two copies for each estimate word of the pending estimate (one a half),
  // one for its flags and sequence number, one for its control.
  (* keep *) logic [7:0] result_take_fab;

  assign fab_ignore   = fab_rst_copy[1] || core_state_sync;
  assign snap_event   = !fab_ignore && snap_req_sync != snap_ack;
  assign result_event = !fab_ignore && result_req_sync != result_ack;

  // A fabric reset keeps both toggles for 2 cycles, so the core sees the reset state first.
  always_ff @(posedge fab_clk) begin
    if (fab_rst_copy[1]) begin
      fab_hold <= {fab_hold[0], 1'b1};
      if (fab_hold[1]) begin
        snap_ack   <= 1'b0;
        result_ack <= 1'b0;
      end
      result_take_fab <= '0;
    end else begin
      fab_hold        <= '0;
      result_take_fab <= {8{result_event}};
      if (core_state_sync) begin
        snap_ack   <= 1'b0;
        result_ack <= 1'b0;
      end else begin
        if (snap_event) begin
          snap_ack <= snap_req_sync;
        end
        if (result_event) begin
          result_ack <= result_req_sync;
        end
      end
    end
  end

  // The snapshot keeps the register values from before a write on the same edge.
  always_ff @(posedge fab_clk) begin
    if (snap_event) begin
      snap_enable <= reg_enable;
      snap_window <= reg_window;
      snap_scale  <= reg_scale;
      snap_kmin   <= reg_kmin;
      snap_kmax   <= reg_kmax;
    end
  end

  // PENDING AND FROZEN ESTIMATES
  logic        pend_valid;
  logic [3:0]  pend_flags;  // replaced, quiet, singular, sat
  logic [15:0] pend_seq;
  logic [23:0] pend_gain;
  logic [23:0] pend_skew;
  logic [23:0] pend_bw;
  logic [23:0] frozen_gain;
  logic [23:0] frozen_skew;
  logic [23:0] frozen_bw;
  logic        est_start;
  logic        resp_start;

  always_ff @(posedge fab_clk) begin
    if (result_take_fab[0]) begin
      pend_gain[11:0] <= hold_gain[11:0];
    end
    if (result_take_fab[1]) begin
      pend_gain[23:12] <= hold_gain[23:12];
    end
    if (result_take_fab[2]) begin
      pend_skew[11:0] <= hold_skew[11:0];
    end
    if (result_take_fab[3]) begin
      pend_skew[23:12] <= hold_skew[23:12];
    end
    if (result_take_fab[4]) begin
      pend_bw[11:0] <= hold_bw[11:0];
    end
    if (result_take_fab[5]) begin
      pend_bw[23:12] <= hold_bw[23:12];
    end
    if (result_take_fab[6]) begin
      pend_seq   <= hold_seq;
      pend_flags <= {pend_valid && !est_start, hold_flags};
    end
    if (est_start) begin
      frozen_gain <= pend_gain;
      frozen_skew <= pend_skew;
      frozen_bw   <= pend_bw;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_copy[3]) begin
      reg_drops <= '0;
    end else if (result_take_fab[7] && pend_valid && !est_start && reg_drops != 16'hFFFF) begin
      reg_drops <= reg_drops + 16'd1;
    end
  end

  // STATUS STREAM
  logic        out_estimate;
  logic [1:0]  out_word;
  logic        out_moved;
  logic        out_idle;
  logic [31:0] frozen_word [3];
  logic [31:0] estimate_word;

  assign out_moved  = sts_valid && sts_ready;
  assign out_idle   = !sts_valid;
  assign resp_start = out_idle && resp_open;
  assign est_start  = out_idle && !resp_open && pend_valid;
  assign resp_sent  = out_moved && sts_last && !out_estimate;

  always_ff @(posedge fab_clk) begin
    if (fab_rst_copy[1]) begin
      resp_open    <= 1'b0;
      cfg_ready    <= 1'b0;
      pend_valid   <= 1'b0;
      sts_valid    <= 1'b0;
      sts_last     <= 1'b0;
      out_estimate <= 1'b0;
      out_word     <= '0;
    end else begin
      if (rx_done) begin
        resp_open <= 1'b1;
        cfg_ready <= 1'b0;
      end else if (resp_sent) begin
        resp_open <= 1'b0;
        cfg_ready <= 1'b1;
      end else begin
        cfg_ready <= !resp_open;
      end

      if (result_take_fab[7]) begin
        pend_valid <= 1'b1;
      end else if (est_start) begin
        pend_valid <= 1'b0;
      end

      if (resp_start || est_start) begin
        sts_valid    <= 1'b1;
        sts_last     <= 1'b0;
        out_estimate <= est_start;
        out_word     <= '0;
      end else if (out_moved) begin
        if (sts_last) begin
          sts_valid <= 1'b0;
          sts_last  <= 1'b0;
        end else begin
          out_word <= out_word + 2'd1;
          sts_last <= !out_estimate || out_word == 2'd2;
        end
      end
    end
  end

  assign frozen_word[0] = 32'($signed(frozen_gain));
  assign frozen_word[1] = 32'($signed(frozen_skew));
  assign frozen_word[2] = 32'($signed(frozen_bw));

  // The word count is cloned for the data multiplexer, one copy for each 16
  // bits, and out_word keeps only the last-word decision.
  for (genvar half = 0; half < 2; half++) begin : g_out_select
    logic [1:0] out_select;

    (* keep *) always_ff @(posedge fab_clk) begin
      if (fab_rst_copy[1]) begin
        out_select <= '0;
      end else if (resp_start || est_start) begin
        out_select <= '0;
      end else if (out_moved && !sts_last) begin
        out_select <= out_select + 2'd1;
      end
    end

    always_comb begin
      unique case (out_select)
        2'd0:    estimate_word[16*half +: 16] = frozen_word[0][16*half +: 16];
        2'd1:    estimate_word[16*half +: 16] = frozen_word[1][16*half +: 16];
        default: estimate_word[16*half +: 16] = frozen_word[2][16*half +: 16];
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (resp_start) begin
      sts_data <= {4'd1, resp_code, resp_tag, 8'd0, resp_addr};
    end else if (est_start) begin
      sts_data <= {4'd2, 4'd0, 4'd0, pend_flags, pend_seq};
    end else if (out_moved && !sts_last) begin
      if (!out_estimate) begin
        sts_data <= resp_value;
      end else begin
        sts_data <= estimate_word;
      end
    end
  end

endmodule
