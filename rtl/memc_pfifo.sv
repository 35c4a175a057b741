// Panel FIFO of 256 pairs between clk and the panel clock. Pairs are written into the two-port memory on clk
// and read on the panel clock; each side passes its pointer to the other in Gray code through two-flop
// synchronizers. The read side reads one entry a cycle into a two-entry output buffer. An entry counts as
// read once the buffer takes it; a read that arrives while the buffer is full is dropped and read again.
module memc_pfifo (
  input  logic        clk,
  input  logic        rst_n,
  // Pairs from the interpolator
  input  logic        pair_valid,
  input  logic [31:0] pair_data,
  output logic [8:0]  fifo_free,
  // Panel side
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [31:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready,
  // Memory
  output logic        pf_wce,
  output logic [7:0]  pf_waddr,
  output logic [31:0] pf_wdata,
  output logic        pf_rce,
  output logic [7:0]  pf_raddr,
  input  logic [31:0] pf_rdata
);

  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_sync_binary;
  logic [8:0]  read_sync_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  read_gray;
  logic [8:0]  fetch_pointer;
  logic [8:0]  write_gray_sync;
  logic [8:0]  write_sync_binary;
  logic [8:0]  write_sync_pointer;
  logic        fetch;
  logic        fetch_access;
  logic        fetch_data;
  logic        accept;
  logic        drop;
  logic        output_load;
  logic [31:0] spare_data;
  logic        spare_valid;

  // Write side
  assign pf_wce = pair_valid;
  assign pf_waddr = write_pointer[7:0];
  assign pf_wdata = pair_data;
  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
    end else if (pair_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[8:1]};
    end
  end

  // Read pointer into the clk domain
  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    kit_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_sync_binary[i] = ^(read_gray_sync >> i);
    end
  end

  // Free entries: 256 - (write - read)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sync_pointer <= 9'd0;
      fifo_free <= 9'd256;
    end else begin
      read_sync_pointer <= read_sync_binary;
      fifo_free <= {~read_sync_pointer[8], read_sync_pointer[7:0]} - write_pointer;
    end
  end

  // Write pointer into the panel domain
  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    kit_sync u_sync (
      .clk   (pix_clk),
      .rst_n (pix_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_sync_binary[i] = ^(write_gray_sync >> i);
    end
  end

  // Reads: fetch_access and fetch_data follow a read to the macro and to the read-data flops
  assign fetch = (fetch_pointer != write_sync_pointer) & ~spare_valid;
  assign accept = fetch_data & ~spare_valid;
  assign drop = fetch_data & spare_valid;
  assign pf_rce = fetch;
  assign pf_raddr = fetch_pointer[7:0];
  assign read_pointer_next = read_pointer + 9'd1;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_sync_pointer <= 9'd0;
      fetch_pointer <= 9'd0;
      fetch_access <= 1'b0;
      fetch_data <= 1'b0;
      read_pointer <= 9'd0;
      read_gray <= 9'd0;
    end else begin
      write_sync_pointer <= write_sync_binary;
      fetch_access <= fetch;
      fetch_data <= fetch_access & ~drop;
      if (drop) begin
        fetch_pointer <= read_pointer;
      end else if (fetch) begin
        fetch_pointer <= fetch_pointer + 9'd1;
      end
      if (accept) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[8:1]};
      end
    end
  end

  // Output buffer: pix_ready only enables the loads of the output registers
  assign output_load = ~pix_valid | pix_ready;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_load) begin
        pix_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    if (output_load) begin
      pix_data <= spare_valid ? spare_data : pf_rdata;
    end
    if (accept && !output_load) begin
      spare_data <= pf_rdata;
    end
  end

  // The interpolator writes only into free entries
  assert property (@(posedge clk) !pair_valid || (write_pointer - read_sync_pointer) != 9'd256);

endmodule
