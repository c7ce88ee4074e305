// The operand port registers the pins every cycle with nothing in front of
// the flops, and a beat that the router cannot take at once moves into the
// skid register. op_ready rises only while the skid register is empty and
// the router stays open, so the one beat still on its way when the router
// closes always finds room. A last operand beat at the pins also drops
// op_ready, so nothing is taken in the cycle behind it.
module operand_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_kind,
  input  logic         op_last,
  input  logic [271:0] op_data,

  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic         head_last,
  output logic [271:0] head_data,
  input  logic         take,
  input  logic         open_next
);

  logic         pin_valid;
  logic [1:0]   pin_kind;
  logic         pin_last;
  logic [271:0] pin_data;
  logic         ready_seen;
  logic         pin_taken;

  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_load;
  logic         skid_clk;
  logic [1:0]   skid_kind;
  logic         skid_last;
  logic [271:0] skid_data;

  logic         last_at_pins;
  logic         ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    pin_valid <= op_valid;
    pin_kind <= op_kind;
    pin_last <= op_last;
    pin_data <= op_data;
    ready_seen <= op_ready;
  end

  assign pin_taken = pin_valid & ready_seen;

  // skid register
  assign skid_load = pin_taken & (skid_valid ? take : ~take);
  assign skid_valid_next = skid_valid ? (~take | pin_taken) : (pin_taken & ~take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_kind <= pin_kind;
    skid_last <= pin_last;
    skid_data <= pin_data;
  end

  // head of the port
  assign head_valid = skid_valid | pin_taken;
  assign head_kind = skid_valid ? skid_kind : pin_kind;
  assign head_last = skid_valid ? skid_last : pin_last;
  assign head_data = skid_valid ? skid_data : pin_data;

  // ready
  // The reset pin flop joins the gate as well, so op_ready falls a cycle
  // ahead of the port's own reset copy.
  assign last_at_pins = op_valid & op_ready & op_last & (op_kind == 2'd0);
  assign ready_next = pin_rst_n & rst_n & open_next & ~skid_valid_next & ~last_at_pins;

  always_ff @(posedge clk) begin
    op_ready <= ready_next;
  end

endmodule
