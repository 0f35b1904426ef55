// Scan chain flush
`timescale 1ns/1ps

module scan_shift_tb;
  import dmu_tb_pkg::hash4;

  localparam int CHAINS = 20;
  localparam int PARTITION_CHAINS = 5;
  localparam int PATTERN_BITS = 1024;
  localparam int MISSES_SHOWN = 10;

  // The tester drives clk and coef_clk from one source in shift
  logic clk = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic jtag_tdo;

  initial forever #20 clk = ~clk;

  dmu_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pix_in_valid  (4'd0),
    .pix_in_ready  (),
    .pix_in_data   (120'd0),
    .pix_in_sof    (4'd0),
    .pix_out_valid (),
    .pix_out_data  (),
    .pix_out_sof   (),
    .coef_clk      (clk),
    .coef_rst_n    (1'b1),
    .coef_in_valid (1'b0),
    .coef_in_ready (),
    .coef_in_data  (32'd0),
    .jtag_tck      (1'b0),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  // Alternating bits, a walking one, a walking zero, then hashed bits; the
  // walking bits sit at a different place in each chain, so a swapped or
  // bridged chain shows
  function automatic logic pattern_bit(int chain, int k);
    logic [31:0] h;
    if (k < 64)
      return k % 2 == 0;
    if (k < 128)
      return k - 64 == chain;
    if (k < 192)
      return k - 128 != 2 * chain + 1;
    h = hash4(chain, k, 17, 0);
    return h[5];
  endfunction

  int length [CHAINS];
  int partition_length [PARTITION_CHAINS];
  int min_length;
  int max_length;
  int misses [CHAINS];
  int failures = 0;

  // Read the chain lengths that layout wrote, and check that the top's
  // file agrees with the partition's
  task automatic read_chains();
    string top_file, stripe_file, line, source, target;
    int fd, index, chain_length, segment, partition, count;
    if (!$value$plusargs("top_chains=%s", top_file) || !$value$plusargs("stripe_chains=%s", stripe_file))
      $fatal(1, "SCAN FAIL: +top_chains and +stripe_chains must name the chain files");

    fd = $fopen(stripe_file, "r");
    if (fd == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", stripe_file);
    count = 0;
    while ($fgets(line, fd))
      if ($sscanf(line, "chain %d length %d", index, chain_length) == 2) begin
        partition_length[index] = chain_length;
        count++;
      end
    $fclose(fd);
    if (count != PARTITION_CHAINS)
      $fatal(1, "SCAN FAIL: %0d chains in %s, expected %0d", count, stripe_file, PARTITION_CHAINS);

    fd = $fopen(top_file, "r");
    if (fd == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", top_file);
    count = 0;
    min_length = PATTERN_BITS;
    max_length = 0;
    while ($fgets(line, fd))
      if ($sscanf(line, "chain %d length %d from %s to %s segment %d partition %d",
                  index, chain_length, source, target, segment, partition) == 6) begin
        if (segment + partition != chain_length || partition != partition_length[index % PARTITION_CHAINS])
          $fatal(1, "SCAN FAIL: chain %0d: length %0d, top segment %0d and partition %0d disagree with the partition's %0d",
                 index, chain_length, segment, partition, partition_length[index % PARTITION_CHAINS]);
        length[index] = chain_length;
        min_length = chain_length < min_length ? chain_length : min_length;
        max_length = chain_length > max_length ? chain_length : max_length;
        count++;
      end
    $fclose(fd);
    if (count != CHAINS)
      $fatal(1, "SCAN FAIL: %0d chains in %s, expected %0d", count, top_file, CHAINS);
    if (max_length >= PATTERN_BITS)
      $fatal(1, "SCAN FAIL: the pattern of %0d bits is not longer than chain length %0d", PATTERN_BITS, max_length);
  endtask

  // Shift the pattern in, and expect bit k at scan_out after exactly the
  // chain's length plus k shifts
  initial begin
    int k;
    read_chains();
    $display("shifting %0d pattern bits through %0d chains of %0d to %0d registers at 40 ns",
             PATTERN_BITS, CHAINS, min_length, max_length);

    for (int shifts = 0; shifts <= PATTERN_BITS + max_length; shifts++) begin
      for (int c = 0; c < CHAINS; c++) begin
        k = shifts - length[c];
        if (k >= 0 && k < PATTERN_BITS && scan_out[c] !== pattern_bit(c, k)) begin
          misses[c]++;
          if (misses[c] <= MISSES_SHOWN)
            $display("SCAN MISS: chain %0d after %0d shifts: scan_out %b, expected pattern bit %0d = %b",
                     c, shifts, scan_out[c], k, pattern_bit(c, k));
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = shifts < PATTERN_BITS ? pattern_bit(c, shifts) : 1'b0;
      if (shifts % 400 == 0)
        $display("%0d shifts", shifts);
      @(negedge clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d registers, %0d of %0d pattern bits wrong", c, length[c], misses[c], PATTERN_BITS);
      if (misses[c] != 0)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS: every chain flushed %0d bits end to end", PATTERN_BITS);
    $finish;
  end

endmodule
