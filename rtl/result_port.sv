// Record FIFO on cfg_clk with a valid/ready output.
// Records arrive from adc_clk by a four-phase hand-over: a held request with its
// record, read as three words and acknowledged once stored, or dropped when the FIFO
// is full.
// All registers are cleared synchronously so that the acknowledge and the state
// behind it never change between the two domains' edges.

module result_port (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst_n,
  input  logic        test_mode,
  input  logic        adc_srst_n,

  input  logic        rec_req,
  output logic [1:0]  rec_part,
  input  logic [31:0] rec_word,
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
  logic        loading;
  logic        held;
  logic        take;
  logic        load;
  logic        push;
  logic        pop;

  assign full = fill[2];

  assign held = rec_req && adc_srst_n;

  assign take = !rec_ack && held && !loading;

  // A record is read one word a cycle, words 0 to 2, from the cycle that takes it.
  assign load = (take && !full) || (loading && held);

  assign push = load && (rec_part == 2'd2);

  assign filled = fill != 3'd0;

  assign pop = filled && res_ready;

  // hand-over
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rec_ack <= 1'b0;
      rec_dropped <= 1'b0;
    end else if (take && full) begin
      rec_ack <= 1'b1;
      rec_dropped <= 1'b1;
    end else if (push) begin
      rec_ack <= 1'b1;
      rec_dropped <= 1'b0;
    end else if (!rec_req) begin
      rec_ack <= 1'b0;
    end
  end

  // word select; a request withdrawn part way, by the adc_clk reset, leaves the entry unused
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      loading <= 1'b0;
      rec_part <= 2'd0;
    end else if (loading && !held) begin
      loading <= 1'b0;
      rec_part <= 2'd0;
    end else if (load) begin
      loading <= !push;
      rec_part <= push ? 2'd0 : rec_part + 2'd1;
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
  // Each word of an entry loads once a record, so it gets a fine clock gate of its own
  // rather than a multiplexer on each of its bits.
  for (genvar word = 0; word < 4; word++) begin : g_entry
    for (genvar part = 0; part < 3; part++) begin : g_part
      logic clk_part;

      clock_gate #(
        .REGISTERED(1'b0)
      ) u_cg_part (
        .clk(clk),
        .arst_n(arst_n),
        .enable_next(load && (write_pointer == 2'(word)) && (rec_part == 2'(part))),
        .test_en(test_mode),
        .gclk(clk_part)
      );

      always_ff @(posedge clk_part) begin
        if (load && (write_pointer == 2'(word)) && (rec_part == 2'(part))) begin
          entry[word][32*part +: 32] <= rec_word;
        end
      end
    end
  end

  // low from the reset pin on, before the synchronous clear
  assign res_valid = filled && arst_n;

  assign res_data = entry[read_pointer];

endmodule
