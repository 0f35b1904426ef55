// Pixel sources of the four stripes
`timescale 1ns/1ps

module dmu_tb_pixel_source
  import dmu_tb_pkg::*;
(
  input  logic                 clk,
  output logic [3:0]           pix_in_valid,
  input  logic [3:0]           pix_in_ready,
  output logic [119:0]         pix_in_data,
  output logic [3:0]           pix_in_sof,
  output logic [3:0][15:0]     pix_in_tag
);

  typedef struct packed {
    logic [29:0] data;
    logic        sof;
    logic [15:0] tag;
  } pixel_t;

  // Pixels waiting in each lane; the tag names the plan of a start-of-frame pixel
  pixel_t lanes [STRIPES][$];
  int gap_percent [STRIPES];

  initial begin
    pix_in_valid = '0;
    pix_in_data = '0;
    pix_in_sof = '0;
    pix_in_tag = '0;
    for (int s = 0; s < STRIPES; s++)
      gap_percent[s] = 0;
  end

  function automatic void push(int stripe, logic [29:0] data, logic sof, int tag);
    pixel_t pixel;
    pixel.data = data;
    pixel.sof = sof;
    pixel.tag = 16'(tag);
    lanes[stripe].push_back(pixel);
  endfunction

  // Queue count pixels of a frame on one stripe, from position first on
  function automatic void push_pixels(int stripe, int plan, int pixel_seed, int pattern,
                                      int first, int count, bit with_sof);
    for (int position = first; position < first + count; position++)
      push(stripe, pattern_pixel(pixel_seed, stripe, position, pattern), with_sof && position == 0, plan);
  endfunction

  // Random pixels, or gray levels at and beyond the end planes
  function automatic logic [29:0] pattern_pixel(int seed, int stripe, int index, int pattern);
    logic [29:0] word;
    word = pixel_word(seed, stripe, index);
    if (pattern == 1) begin
      logic [9:0] gray [3];
      for (int c = 0; c < 3; c++) begin
        case (word[10 * c +: 2])
          2'd0: gray[c] = 10'(word[10 * c + 2 +: 6]);
          2'd1: gray[c] = 10'd1023 - 10'(word[10 * c + 2 +: 7]);
          2'd2: gray[c] = (c == 1) ? 10'd0 : 10'd1023;
          default: gray[c] = {word[10 * c + 2 +: 6], 4'd0};
        endcase
      end
      word = {gray[0], gray[1], gray[2]};
    end
    return word;
  endfunction

  // A pixel stays at the head of its lane until it is taken
  function automatic bit idle();
    for (int s = 0; s < STRIPES; s++)
      if (lanes[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Drive each lane; valid stays high until the pixel is taken
  always @(posedge clk) begin
    for (int s = 0; s < STRIPES; s++) begin
      bit hold;
      hold = pix_in_valid[s] && !pix_in_ready[s];
      if (pix_in_valid[s] && pix_in_ready[s])
        void'(lanes[s].pop_front());
      if (!hold) begin
        if (lanes[s].size() > 0 && $urandom_range(99) >= gap_percent[s]) begin
          pix_in_valid[s] <= 1'b1;
          pix_in_data[30 * s +: 30] <= lanes[s][0].data;
          pix_in_sof[s] <= lanes[s][0].sof;
          pix_in_tag[s] <= lanes[s][0].tag;
        end else begin
          pix_in_valid[s] <= 1'b0;
          pix_in_sof[s] <= 1'b0;
        end
      end
    end
  end

endmodule
