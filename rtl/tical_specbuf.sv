// Spectrum double buffer that reads each valid frame back as mirror pairs.
module tical_specbuf (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pair_we,
  input  logic [6:0]  pair_addr,
  input  logic [63:0] pair_data,
  input  logic        frame_done,
  input  logic        tag_valid,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic [6:0]  tag_kmin,
  input  logic [6:0]  tag_kmax,
  input  logic        tag_sat,
  output logic        rd_valid,
  output logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  output logic [6:0]  rd_kmin,
  output logic [6:0]  rd_kmax,
  output logic        rd_sat,
  output logic        rd_end
);

  // RESET
  logic rst_local;

  tical_copies #(
    .COPIES (1)
  ) u_reset_tree (
    .clk (clk),
    .d   (rst),
    .q   (rst_local)
  );

  // FRAME ORDER
  logic       frame_stored;
  logic       write_bank;
  logic       read_active;
  logic [6:0] read_word;
  logic       read_bank;

  assign frame_stored = frame_done & tag_valid;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_bank <= 1'b0;
      read_active <= 1'b0;
      read_word <= 7'd1;
    end else if (frame_stored) begin
      write_bank <= ~write_bank;
      read_active <= 1'b1;
      read_word <= 7'd1;
    end else if (read_active) begin
      read_active <= (read_word != 7'd127);
      read_word <= read_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_stored) begin
      read_bank <= write_bank;
      rd_first <= tag_first;
      rd_last <= tag_last;
      rd_kmin <= tag_kmin;
      rd_kmax <= tag_kmax;
      rd_sat <= tag_sat;
    end
  end

  // SPECTRUM BANKS
  // The pair write is registered here, so the last write of a frame reaches
  // its bank one cycle after frame_done. The first read of that bank is
  // issued one cycle later still, from read_active.
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [6:0]  bank_addr [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [2];

  always_ff @(posedge clk) begin
    bank_wdata <= pair_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    logic write_here;
    logic read_here;

    assign write_here = pair_we & (write_bank == bank);
    assign read_here  = read_active & (read_bank == bank);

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
        bank_addr[bank] <= pair_addr;
      end else begin
        bank_addr[bank] <= read_word;
      end
    end
  end

  tical_ram_spectrum u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  tical_ram_spectrum u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // PAIR READER
  logic       access_valid;
  logic       data_valid;
  logic [6:0] access_word;
  logic [6:0] data_word;
  logic       access_bank;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= read_active;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_word <= read_word;
    access_bank <= read_bank;
    data_word <= access_word;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      rd_valid <= 1'b0;
      rd_end <= 1'b0;
    end else begin
      rd_valid <= data_valid;
      rd_end <= data_valid & (data_word == 7'd127);
    end
  end

  // The bank select and the load enable are cloned, one copy for each 16
  // data bits.
  for (genvar part = 0; part < 4; part++) begin : g_read_mux
    logic data_bank;
    logic data_load;

    (* keep *) always_ff @(posedge clk) begin
      data_bank <= access_bank;
      data_load <= access_valid;
    end

    always_ff @(posedge clk) begin
      if (data_load) begin
        if (data_bank) begin
          rd_data[16*part +: 16] <= bank_rdata[1][16*part +: 16];
        end else begin
          rd_data[16*part +: 16] <= bank_rdata[0][16*part +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      rd_addr <= data_word;
    end
  end

endmodule
