// Record FIFO on cfg_clk with a valid/ready output.
// Records arrive from adc_clk by a four-phase hand-over: a held request with its
// data, acknowledged once the record is stored, or dropped when the FIFO is full.
// All registers are cleared synchronously so that the acknowledge and the state
// behind it never change between the two domains' edges.

module result_port (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        adc_srst_n,

  input  logic        rec_req,
  input  logic [95:0] rec_data,
  output logic        rec_ack,
  output logic        rec_dropped,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data
);

  logic [95:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic        full;
  logic        filled;
  logic        take;
  logic        push;
  logic        pop;

  assign full = fill[2];

  assign take = !rec_ack && rec_req && adc_srst_n;

  assign push = take && !full;

  assign filled = fill != 3'd0;

  assign pop = filled && res_ready;

  // hand-over
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rec_ack <= 1'b0;
      rec_dropped <= 1'b0;
    end else if (take) begin
      rec_ack <= 1'b1;
      rec_dropped <= full;
    end else if (!rec_req) begin
      rec_ack <= 1'b0;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      if (push && !pop) begin
        fill <= fill + 3'd1;
      end else if (pop && !push) begin
        fill <= fill - 3'd1;
      end
    end
  end

  // storage
  // Each word loads once a record, so it gets a fine clock gate of its own rather than a
  // multiplexer on each of its 96 bits.
  for (genvar word = 0; word < 4; word++) begin : g_entry
    logic clk_entry;

    clock_gate #(
      .REGISTERED(1'b0)
    ) u_cg_entry (
      .clk(clk),
      .arst_n(arst_n),
      .enable_next(push && (write_pointer == 2'(word))),
      .test_en(test_mode),
      .gclk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (push && (write_pointer == 2'(word))) begin
        entry[word] <= rec_data;
      end
    end
  end

  // low from the reset pin on, before the synchronous clear
  assign res_valid = filled && arst_n;

  assign res_data = entry[read_pointer];

endmodule
