// Timing wheel access of one bank: the macro input registers, the insert's bucket update
// and the bucket read. Every wheel access reads in a read slot and writes three edges later,
// in the write slot of the next frame, so the write data is registered like every other
// macro input. An insert in the next frame that reads the same word takes that pending
// write data in place of the stale macro word. The scheduler keeps a bucket read off a
// word with a pending write, so bucket reads take the macro data as it is.
module qb_bank_wheel (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         slot,
  input  logic         clearing,
  input  logic [7:0]   clear_index,

  input  logic         issue_insert,
  input  logic         issue_bucket,
  input  logic         issue_half,
  input  logic [5:0]   issue_address,

  input  logic         read_insert,
  input  logic         read_bucket,
  input  logic         read_half,
  input  logic [5:0]   read_address,
  input  logic [7:0]   read_bit,

  input  logic [255:0] rdata0,
  input  logic [255:0] rdata1,
  output logic [5:0]   address,
  output logic [1:0]   ce,
  output logic         we,
  output logic [255:0] wdata,

  output logic [511:0] bucket_rows
);

  logic [1:0]   write_half;
  logic [5:0]   write_address;
  logic         forward_next;
  logic         take_pending;
  logic         take_half0;
  logic         take_half1;
  logic [255:0] insert_word;
  logic         data_load;
  logic         data_clk;

  // Insert source, pending write data or the macro of the row's half
  assign forward_next = write_half[read_half] & (write_address == read_address);

  always_ff @(posedge clk) begin
    take_pending <= forward_next;
    take_half0 <= ~forward_next & ~read_half;
    take_half1 <= ~forward_next & read_half;
  end

  always_comb begin
    insert_word = ({256{take_pending}} & wdata) | ({256{take_half0}} & rdata0) | ({256{take_half1}} & rdata1);
    insert_word[read_bit] = 1'b1;
  end

  assign bucket_rows = {rdata1, rdata0};

  // Pending write
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_half <= '0;
    end else if (slot) begin
      write_half[0] <= (read_insert & ~read_half) | read_bucket;
      write_half[1] <= (read_insert & read_half) | read_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      write_address <= read_address;
    end
  end

  assign data_load = clearing | (slot & (read_insert | read_bucket));

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (clearing || read_bucket) begin
      wdata <= '0;
    end else begin
      wdata <= insert_word;
    end
  end

  // Macro inputs
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ce <= '0;
      we <= 1'b0;
    end else if (clearing) begin
      ce <= {2{clear_index[7:6] == 2'b00}};
      we <= 1'b1;
    end else if (slot) begin
      ce[0] <= (issue_insert & ~issue_half) | issue_bucket;
      ce[1] <= (issue_insert & issue_half) | issue_bucket;
      we <= 1'b0;
    end else begin
      ce <= write_half;
      we <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      address <= clear_index[5:0];
    end else if (slot) begin
      address <= issue_address;
    end else begin
      address <= write_address;
    end
  end

endmodule
