// ---------------------------------------------------------------------------
// mmu_walk_cache.sv  Direct-mapped cache of 64 page table buckets
// ---------------------------------------------------------------------------

module mmu_walk_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,

  // Tag of a bucket index, sampled for the compare in the next cycle
  input  logic [5:0]   probe_index,
  output logic         probe_valid,
  output logic [39:12] probe_tag,

  // Bucket read, data in the next cycle
  input  logic         read,
  input  logic [5:0]   read_index,
  output logic [511:0] read_data,

  // Bucket write, entries 0 and 1 then entries 2 and 3
  input  logic         write_low,
  input  logic         write_high,
  input  logic [5:0]   write_index,
  input  logic [39:12] write_tag,
  input  logic [255:0] write_data,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // Bucket word of each macro (two page table entries)
  //   Bits      Field
  //   127:0     entry 0 or 2
  //   255:128   entry 1 or 3
  // Entries 0 and 2 carry the bucket tag in reserved fields, bits 127:104 =
  // tag[35:12] and bits 95:92 = tag[39:36]. The walker ignores these fields,
  // and the read check below uses them.

  logic [63:0]        bucket_valid;
  logic [63:0][39:12] bucket_tag;
  logic               low_enable;
  logic               high_enable;
  logic [5:0]         low_address;
  logic [5:0]         high_address;
  logic [255:0]       low_word;
  logic [255:0]       high_word;

  // Read check, for the assertion only
  logic               read_done;
  logic [39:12]       read_tag;
  logic [39:12]       low_read_tag;
  logic [39:12]       high_read_tag;

  // -------------------------------------------------------------------------
  // Tags
  // -------------------------------------------------------------------------

  // A write or flush of the index in the sampling cycle leaves the sample
  // invalid, so the compare in the next cycle never uses a tag whose data is
  // being replaced.
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
    end
    else begin
      probe_valid <= bucket_valid[probe_index] && !flush && !((write_low || write_high) && write_index == probe_index);
    end
  end

  always_ff @(posedge clk) begin
    probe_tag <= bucket_tag[probe_index];
  end

  // Writing entries 0 and 1 invalidates the bucket, and writing entries 2
  // and 3 validates it, so a valid tag always covers both halves.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bucket_valid <= '0;
    end
    else if (write_low) begin
      bucket_valid[write_index] <= 1'b0;
    end
    else if (write_high) begin
      bucket_valid[write_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_high) begin
      bucket_tag[write_index] <= write_tag;
    end
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  assign low_enable   = read || write_low;
  assign high_enable  = read || write_high;
  assign low_address  = write_low ? write_index : read_index;
  assign high_address = write_high ? write_index : read_index;

  always_comb begin
    low_word            = write_data;
    low_word[127:104]   = write_tag[35:12];
    low_word[95:92]     = write_tag[39:36];
    high_word           = write_data;
    high_word[127:104]  = write_tag[35:12];
    high_word[95:92]    = write_tag[39:36];
  end

  mmu_sram_64x256 u_low (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ce           (low_enable),
    .we           (write_low),
    .addr         (low_address),
    .wdata        (low_word),
    .rdata        (read_data[255:0]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  mmu_sram_64x256 u_high (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ce           (high_enable),
    .we           (write_high),
    .addr         (high_address),
    .wdata        (high_word),
    .rdata        (read_data[511:256]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end
    else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_tag <= probe_tag;
    end
  end

  assign low_read_tag  = {read_data[95:92], read_data[127:104]};
  assign high_read_tag = {read_data[256+95:256+92], read_data[256+127:256+104]};

  // A read never meets a write, reads only a valid bucket, and returns the
  // bucket whose tag hit in both halves.
  assert property (@(posedge clk) disable iff (rst) !(read && (write_low || write_high)));
  assert property (@(posedge clk) disable iff (rst) !(read && !bucket_valid[read_index]));
  assert property (@(posedge clk) disable iff (rst) !(read_done && low_read_tag != read_tag));
  assert property (@(posedge clk) disable iff (rst) !(read_done && high_read_tag != read_tag));

endmodule
