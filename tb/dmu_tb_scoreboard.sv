// Pixel scoreboard
`timescale 1ns/1ps

module dmu_tb_scoreboard
  import dmu_tb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             coef_rst_n,
  input  logic [3:0]       pix_in_valid,
  input  logic [3:0]       pix_in_ready,
  input  logic [119:0]     pix_in_data,
  input  logic [3:0]       pix_in_sof,
  input  logic [3:0][15:0] pix_in_tag,
  input  logic [3:0]       pix_out_valid,
  input  logic [119:0]     pix_out_data,
  input  logic [3:0]       pix_out_sof
);

  localparam int HISTORY = 64;

  // An output that an accepted pixel owes; a maybe pixel was accepted while
  // the end of its frame was on its way, so it is either output or discarded
  typedef struct {
    logic [29:0] data;
    bit          sof;
    bit          maybe;
    longint      accepted;
    int          frame;
    int          index;
  } expected_t;

  typedef struct {
    int     plan;
    longint first_accept;
    longint last_accept;
    int     accept_gaps;
    int     low_at_second;
    int     low_at_last;
    longint first_out;
    longint last_out;
    int     out_count;
    int     out_gaps;
  } frame_stat_t;

  // Plans, and the expected words of the vector cases one after another
  plan_t plans [$];
  logic [119:0] vector_expected [$];
  int vector_first [$];
  int vector_count [$];

  // Frame tracking per stripe
  longint cycle = 0;
  expected_t queue [STRIPES][$];
  bit in_frame [STRIPES];
  bit ending [STRIPES];
  longint end_deadline [STRIPES];
  int frame [STRIPES];
  int index [STRIPES];
  int total [STRIPES];
  int plan_of [STRIPES];
  int discards [STRIPES];
  int ready_low [STRIPES];
  bit ready_history [STRIPES][HISTORY];
  bit coef_rst_last = 1'b1;
  logic [3:0] stalled_last = '0;
  logic [119:0] data_last;
  logic [3:0] sof_last;

  // Statistics, keyed by frame * 4 + stripe, and lines by that key * 4096 + line
  frame_stat_t stats [int];
  longint line_first_out [int];
  longint line_last_out [int];
  int unsigned outputs_checked = 0;

  // Limits: cycles before a frame end reaches every stripe, and before a held pixel must be out
  int early_window = 16;
  int coef_reset_window = 24;
  int hold_limit = 200000;

  initial
    for (int s = 0; s < STRIPES; s++) begin
      in_frame[s] = 1'b0;
      ending[s] = 1'b0;
      frame[s] = 0;
      index[s] = 0;
      total[s] = 0;
      plan_of[s] = 0;
      discards[s] = 0;
      ready_low[s] = 0;
    end

  function automatic int add_plan(dmu_config_t cfg, int node_seed, int vectors);
    plan_t plan;
    plan.cfg = cfg;
    plan.node_seed = node_seed;
    plan.vectors = vectors;
    plans.push_back(plan);
    return plans.size() - 1;
  endfunction

  // Take the expected words of a vector case, and return its number for add_plan
  function automatic int add_vectors(ref logic [119:0] words [$]);
    vector_first.push_back(vector_expected.size());
    vector_count.push_back(words.size());
    foreach (words[i])
      vector_expected.push_back(words[i]);
    return vector_first.size();
  endfunction

  function automatic int key(int frame_number, int stripe);
    return frame_number * STRIPES + stripe;
  endfunction

  // Reference output of one accepted pixel
  function automatic logic [29:0] reference(int stripe, int plan, int position, logic [29:0] pixel);
    int x;
    int y;
    if (plans[plan].vectors != 0) begin
      logic [119:0] word;
      int vectors;
      vectors = plans[plan].vectors - 1;
      if (position >= vector_count[vectors])
        return ~pixel;
      word = vector_expected[vector_first[vectors] + position];
      return word[30 * stripe +: 30];
    end
    if (!plans[plan].cfg.enable)
      return pixel;
    x = position % STRIPE_WIDTH;
    y = position / STRIPE_WIDTH;
    return reference_pixel(plans[plan].cfg, node_square(plans[plan].node_seed, stripe, x, y), pixel, x, y);
  endfunction

  // Pixels not held come out exactly LATENCY cycles after acceptance; a
  // pixel counts as not held when pix_in_ready stayed high for three cycles after it
  function automatic bit strict(int stripe, longint accepted);
    if (cycle - accepted >= HISTORY - 4)
      return 1'b0;
    for (longint c = accepted + 1; c <= accepted + 3; c++)
      if (!ready_history[stripe][c % HISTORY])
        return 1'b0;
    return 1'b1;
  endfunction

  // End the frame in progress on every stripe within window cycles
  function automatic void end_frames(int window);
    for (int s = 0; s < STRIPES; s++)
      if (in_frame[s] && !ending[s]) begin
        ending[s] = 1'b1;
        end_deadline[s] = cycle + window;
      end
  endfunction

  // Maybe pixels that did not come out were discarded
  function automatic void drop_maybe(int stripe);
    while (queue[stripe].size() > 0 && queue[stripe][0].maybe) begin
      void'(queue[stripe].pop_front());
      discards[stripe]++;
    end
  endfunction

  // rst_n empties every pipeline and leaves every stripe outside a frame
  function automatic void reset_state();
    int latest;
    latest = 0;
    for (int s = 0; s < STRIPES; s++)
      if (frame[s] > latest)
        latest = frame[s];
    for (int s = 0; s < STRIPES; s++) begin
      queue[s].delete();
      in_frame[s] = 1'b0;
      ending[s] = 1'b0;
      discards[s] = 0;
      frame[s] = latest;
    end
  endfunction

  function automatic int pending(int stripe);
    return queue[stripe].size();
  endfunction

  function automatic bit drained();
    for (int s = 0; s < STRIPES; s++)
      if (queue[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Compare one stripe's output with the oldest pixel it owes
  function automatic void check_output(int s);
    logic [29:0] data;
    logic sof;
    expected_t head;
    longint latency;
    int k;
    if (!pix_out_valid[s]) begin
      if (queue[s].size() == 0)
        return;
      head = queue[s][0];
      latency = cycle - head.accepted;
      if ((latency >= LATENCY && strict(s, head.accepted)) || latency > hold_limit) begin
        if (head.maybe) begin
          drop_maybe(s);
        end else begin
          fail($sformatf("stripe %0d frame %0d pixel (%0d, %0d): no output %0d cycles after acceptance",
                         s, head.frame, head.index % STRIPE_WIDTH, head.index / STRIPE_WIDTH, latency));
          void'(queue[s].pop_front());
        end
      end
      return;
    end

    data = pix_out_data[30 * s +: 30];
    sof = pix_out_sof[s];
    if (sof)
      while (queue[s].size() > 0 && queue[s][0].maybe && !queue[s][0].sof)
        drop_maybe(s);
    if (queue[s].size() == 0) begin
      fail($sformatf("stripe %0d: unexpected output %h (sof %b)", s, data, sof));
      return;
    end

    head = queue[s].pop_front();
    latency = cycle - head.accepted;
    outputs_checked++;
    if (data !== head.data || sof !== head.sof)
      fail($sformatf("stripe %0d frame %0d pixel (%0d, %0d): output %h sof %b, expected %h sof %b",
                     s, head.frame, head.index % STRIPE_WIDTH, head.index / STRIPE_WIDTH,
                     data, sof, head.data, head.sof));
    if (latency < LATENCY || (latency > LATENCY && strict(s, head.accepted)))
      fail($sformatf("stripe %0d frame %0d pixel (%0d, %0d): latency %0d cycles, expected %0d",
                     s, head.frame, head.index % STRIPE_WIDTH, head.index / STRIPE_WIDTH, latency, LATENCY));

    if (head.sof && s == 0)
      $display("frame %0d: first output at cycle %0d", head.frame, cycle);

    // Record output timing
    k = key(head.frame, s);
    if (stats.exists(k)) begin
      if (stats[k].out_count == 0)
        stats[k].first_out = cycle;
      else if (cycle != stats[k].last_out + 1)
        stats[k].out_gaps++;
      stats[k].last_out = cycle;
      stats[k].out_count++;
    end
    k = k * 4096 + head.index / STRIPE_WIDTH;
    if (!line_first_out.exists(k))
      line_first_out[k] = cycle;
    line_last_out[k] = cycle;
  endfunction

  // Open a frame record on a stripe's start-of-frame pixel
  function automatic void start_frame(int s, int plan);
    frame_stat_t stat;
    frame[s]++;
    plan_of[s] = plan;
    total[s] = int'(plans[plan].cfg.lines) * STRIPE_WIDTH;
    index[s] = 0;
    in_frame[s] = 1'b1;
    ending[s] = 1'b0;
    stat = '{plan: plan, first_accept: cycle, last_accept: cycle, accept_gaps: 0,
             low_at_second: 0, low_at_last: 0, first_out: 0, last_out: 0, out_count: 0, out_gaps: 0};
    stats[key(frame[s], s)] = stat;
  endfunction

  // Follow one stripe's accepted pixel through the frame rules
  function automatic void take_input(int s);
    logic [29:0] data;
    logic sof;
    expected_t item;
    int k;
    if (!(pix_in_valid[s] && pix_in_ready[s]))
      return;
    data = pix_in_data[30 * s +: 30];
    sof = pix_in_sof[s];
    if (ending[s] && cycle > end_deadline[s]) begin
      ending[s] = 1'b0;
      in_frame[s] = 1'b0;
    end

    if (sof) begin
      if (int'(pix_in_tag[s]) >= plans.size()) begin
        fail($sformatf("stripe %0d: start of frame with unknown plan %0d", s, pix_in_tag[s]));
        return;
      end
      // An early start of frame ends the frame in every stripe
      if (in_frame[s] && !ending[s])
        for (int other = 0; other < STRIPES; other++)
          if (other != s && in_frame[other] && !ending[other] && frame[other] == frame[s]) begin
            ending[other] = 1'b1;
            end_deadline[other] = cycle + early_window;
          end
      start_frame(s, int'(pix_in_tag[s]));
    end else if (!in_frame[s]) begin
      discards[s]++;
      return;
    end

    item.data = reference(s, plan_of[s], index[s], data);
    item.sof = sof;
    item.maybe = ending[s];
    item.accepted = cycle;
    item.frame = frame[s];
    item.index = index[s];
    queue[s].push_back(item);

    // Record acceptance timing
    k = key(frame[s], s);
    if (index[s] >= 3 && cycle != stats[k].last_accept + 1)
      stats[k].accept_gaps += int'(cycle - stats[k].last_accept - 1);
    if (index[s] == 2)
      stats[k].low_at_second = ready_low[s];
    stats[k].last_accept = cycle;
    stats[k].low_at_last = ready_low[s];

    index[s]++;
    if (index[s] == total[s]) begin
      in_frame[s] = 1'b0;
      ending[s] = 1'b0;
    end
  endfunction

  // Sample every port at the clock edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (checking && pix_out_valid != '0)
        fail($sformatf("pix_out_valid %b during rst_n", pix_out_valid));
      if (checking && pix_in_ready != '0)
        fail($sformatf("pix_in_ready %b during rst_n", pix_in_ready));
      reset_state();
    end else if (checking) begin
      if ($isunknown(pix_out_valid) || $isunknown(pix_in_ready))
        fail($sformatf("unknown pix_out_valid %b or pix_in_ready %b", pix_out_valid, pix_in_ready));
      if (coef_rst_last && !coef_rst_n)
        end_frames(coef_reset_window);
      for (int s = 0; s < STRIPES; s++) begin
        // Check that a source keeps a pixel that was not taken
        if (stalled_last[s] && (!pix_in_valid[s] || pix_in_sof[s] !== sof_last[s]
                                || pix_in_data[30 * s +: 30] !== data_last[30 * s +: 30]))
          fail($sformatf("stripe %0d: the source changed a pixel before it was taken", s));
        ready_history[s][cycle % HISTORY] = pix_in_ready[s];
        if (!pix_in_ready[s])
          ready_low[s]++;
        check_output(s);
        take_input(s);
      end
    end
    coef_rst_last = coef_rst_n;
    stalled_last = rst_n ? pix_in_valid & ~pix_in_ready : '0;
    data_last = pix_in_data;
    sof_last = pix_in_sof;
  end

endmodule
