// Fabric output slice: two beats between a partition's egress register and its
// fab_tx_ pins. The output register drives the pins, and a skid register catches
// the beat that the partition sends in the cycle in which the pin stalls, so the
// ready returned to the partition comes from a register and never from
// fab_tx_ready. A beat passes every cycle while fab_tx_ready is high, and the
// slice holds exactly two when it stays low.
module fabric_slice (
  input  logic         clk,
  input  logic         rst_n,

  // from the partition
  input  logic         port_valid,
  output logic         port_ready,
  input  logic [127:0] port_data,
  input  logic         port_sop,
  input  logic         port_eop,
  input  logic [4:0]   port_bytes,
  input  logic [2:0]   port_prio,

  // fabric pins
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [4:0]   fab_tx_bytes,
  output logic [2:0]   fab_tx_prio
);

  localparam int WIDTH = 138;

  logic [WIDTH-1:0] port_beat;
  logic [WIDTH-1:0] out_beat;
  logic [WIDTH-1:0] skid_beat;
  logic             skid_valid;
  logic             take;
  logic             advance;

  assign port_beat = {port_prio, port_bytes, port_eop, port_sop, port_data};
  assign take = port_valid & port_ready;
  assign advance = fab_tx_ready | !fab_tx_valid;

  // control
  // port_ready is a copy of the skid register's empty state. It is held low
  // in reset, because the partition's own reset comes two edges later and its
  // egress register would otherwise send beats into a slice in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_ready <= 1'b0;
    end else if (advance) begin
      fab_tx_valid <= skid_valid | take;
      skid_valid <= 1'b0;
      port_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | take;
      port_ready <= !(skid_valid | take);
    end
  end

  // beats
  // The skid register follows the partition's beat while it is empty, so its
  // enable comes from a register and it holds the beat taken in a stall.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (port_ready) begin
      skid_beat <= port_beat;
    end
  end

  assign {fab_tx_prio, fab_tx_bytes, fab_tx_eop, fab_tx_sop, fab_tx_data} = out_beat;

endmodule
