// Pair LIFO of 64 words in flops, one clock gate a word.
module tical_fft_lifo (
  input  logic        clk,
  input  logic        gclk,
  input  logic [1:0]  rst,
  input  logic        scan_en,
  input  logic        frame_next,   // the next word starts a frame
  input  logic        push_next,    // push in the next cycle
  input  logic        pop_next,     // pop in the next cycle
  input  logic [63:0] data_in,      // two copies of the pushed word
  output logic [31:0] data_top      // top word, for a pop in this cycle
);

  // DEPTH AND SELECTS
  // The selects of a cycle are registered from the depth it will have. A
  // write select is the enable of its word's clock gate, so the words need
  // no load multiplexers. The read select of a cycle picks the word that
  // will be on top in the cycle after it.
  logic [6:0] depth;
  logic [6:0] depth_next;
  logic push_now;
  (* keep *) logic [3:0] bypass;
  logic pop_now;
  logic [63:0] write_select;
  logic [63:0] read_select;

  always_comb begin
    if (frame_next) begin
      depth_next = 7'd0;
    end else if (push_now) begin
      depth_next = depth + 7'd1;
    end else if (pop_now) begin
      depth_next = depth - 7'd1;
    end else begin
      depth_next = depth;
    end
  end

  always_ff @(posedge clk) begin
    if (rst[0]) begin
      depth <= 7'd0;
      push_now <= 1'b0;
      bypass <= 4'b0000;
      pop_now <= 1'b0;
    end else begin
      depth <= depth_next;
      push_now <= push_next;
      bypass <= {4{push_next}};
      pop_now <= pop_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      write_select[i] <= rst[i / 32] || (push_next && depth_next == 7'(i));
      read_select[i] <= pop_next ? depth_next == 7'(i + 2) : depth_next == 7'(i + 1);
    end
  end

  // ENTRIES
  logic [31:0] entry [64];

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic entry_clock;
    logic [31:0] word;

    tical_clock_gate u_gate (
      .clk         (gclk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= data_in[32 * (i / 32) +: 32];
    end

    assign entry[i] = word;
  end

  // TOP REGISTER
  // The top word is read one cycle early. A word pushed in that cycle is not
  // in its entry yet, so it is taken from the input instead.
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    for (int i = 0; i < 64; i++) begin
      read_word = read_word | (read_select[i] ? entry[i] : 32'd0);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      data_top[8 * i +: 8] <= bypass[i] ? data_in[32 + 8 * i +: 8] : read_word[8 * i +: 8];
    end
  end

endmodule
