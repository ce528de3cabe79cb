// Frame capture into two banks and sample-pair read-out in frame slots.
module tical_capture #(
  parameter int FFT_WIDTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [191:0] adc_data,
  input  logic         adc_valid,
  input  logic         enable,
  output logic         slot_start,
  output logic         frame_valid,
  output logic [23:0]  sample_pair,
  output logic [7:0]   sample_index
);

  // Only FFT_WIDTH = 2 is built. Any other value instantiates a module that
  // does not exist, so elaboration stops.
  if (FFT_WIDTH != 2) begin : g_width_check
    tical_capture_unsupported_width u_stop ();
  end

  // RESET
  logic rst_local;

  tical_copies #(
    .COPIES (1)
  ) u_reset_tree (
    .clk (clk),
    .d   (rst),
    .q   (rst_local)
  );

  // INPUT REGISTER
  logic [191:0] beat;

  always_ff @(posedge clk) begin
    beat <= adc_data;
  end

  // FRAME ASSEMBLY
  logic       filling;
  logic [4:0] write_row;
  logic       write_bank;
  logic [1:0] bank_full;
  logic       read_bank;     // oldest full bank
  logic       frame_begin;
  logic       beat_write;
  logic       frame_end;
  logic       bank_release;

  assign frame_begin = adc_valid & ~filling & enable & ~bank_full[write_bank];
  assign beat_write  = adc_valid & (filling | frame_begin);
  assign frame_end   = beat_write & (write_row == 5'd31);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      filling <= 1'b0;
      write_row <= 5'd0;
      write_bank <= 1'b0;
    end else if (beat_write) begin
      filling <= ~frame_end;
      write_row <= write_row + 5'd1;
      write_bank <= write_bank ^ frame_end;
    end else begin
      filling <= 1'b0;
      write_row <= 5'd0;
    end
  end

  // BANK STATE
  logic [7:0] phase;
  logic       slot_taken;
  logic       read_current;              // bank read in this slot

  assign bank_release = slot_taken & (phase == 8'd248);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      read_bank <= 1'b0;
    end else if (bank_release) begin
      read_bank <= ~read_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_full
    always_ff @(posedge clk) begin
      if (rst_local) begin
        bank_full[bank] <= 1'b0;
      end else if (frame_end & (write_bank == bank)) begin
        bank_full[bank] <= 1'b1;
      end else if (bank_release & (read_current == bank)) begin
        bank_full[bank] <= 1'b0;
      end
    end
  end

  // SLOT SCHEDULE
  // The oldest full bank is taken at phase 255, row r is read at phase 8r,
  // and pair m leaves at phase m + 3, so slot_start is high at phase 3. The
  // bank is freed with its last read at phase 248.
  logic       slot_decide;
  logic       read_next;
  logic       read_bank_next;
  logic [4:0] read_row_next;
  logic       read_issue;

  assign slot_decide    = (phase == 8'd255);
  assign read_next      = (phase[2:0] == 3'd7) & (slot_decide ? bank_full[read_bank] : slot_taken);
  assign read_bank_next = slot_decide ? read_bank : read_current;
  assign read_row_next  = phase[7:3] + 5'd1;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      phase <= 8'd0;
      slot_taken <= 1'b0;
      read_issue <= 1'b0;
    end else begin
      phase <= phase + 8'd1;
      read_issue <= read_next;
      if (slot_decide) begin
        slot_taken <= bank_full[read_bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_decide) begin
      read_current <= read_bank;
    end
  end

  // CAPTURE BANKS
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    logic write_here;
    logic read_here;

    assign write_here = beat_write & (write_bank == bank);
    assign read_here  = read_next & (read_bank_next == bank);

    always_ff @(posedge clk) begin
      if (rst_local) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= write_here | read_here;
        bank_we[bank] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        bank_addr[bank] <= {1'b0, write_row};
      end else begin
        bank_addr[bank] <= {1'b0, read_row_next};
      end
    end
  end

  tical_ram_capture u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({64'd0, beat}),
    .rdata (bank_rdata[0])
  );

  tical_ram_capture u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({64'd0, beat}),
    .rdata (bank_rdata[1])
  );

  // READ REGISTER
  logic         row_load;
  logic         row_clk;
  logic [191:0] row_data;

  always_ff @(posedge clk) begin
    row_load <= rst_local | read_issue;
  end

  tical_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  // The bank select and the pair select are cloned, one copy for each 16 bits
  // of the read register and each six bits of the pair. A select reaches two
  // gate inputs a bit after mapping.
  for (genvar part = 0; part < 12; part++) begin : g_row_mux
    logic read_select;

    (* keep *) always_ff @(posedge clk) begin
      if (slot_decide) begin
        read_select <= read_bank;
      end
    end

    always_ff @(posedge row_clk) begin
      if (read_select) begin
        row_data[16*part +: 16] <= bank_rdata[1][16*part +: 16];
      end else begin
        row_data[16*part +: 16] <= bank_rdata[0][16*part +: 16];
      end
    end
  end

  // SAMPLE PAIRS
  // Each select copy steers three bits of the pair, so that it drives 24
  // sinks and stays under 48 with the scan input that stitching adds.
  for (genvar part = 0; part < 8; part++) begin : g_pair_mux
    logic [2:0] pair_select;

    (* keep *) always_ff @(posedge clk) begin
      pair_select <= phase[2:0] - 3'd1;
    end

    always_ff @(posedge clk) begin
      sample_pair[3*part +: 3] <= row_data[24*pair_select + 3*part +: 3];
    end
  end

  always_ff @(posedge clk) begin
    sample_index <= phase - 8'd2;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      slot_start <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      slot_start <= (phase == 8'd2);
      if (phase == 8'd2) begin
        frame_valid <= slot_taken & enable;
      end
    end
  end

endmodule
