// Fabric credits in cells, one count per port and priority. Each cycle a count
// can take a fabric return, a refund from a finished grant and a reservation by
// its port's scheduler, all at once. A register write clears the count and hands
// the written value to its port's scheduler, which passes it to the partition and
// gets back what is left once the partition has charged the cells it already
// started. A write blocks every reservation of its port in that cycle. Counts
// saturate at 1023, and after a core reset returns are dropped until software
// first writes the count.
module credit_table (
  input  logic         clk,
  input  logic         rst_n,

  // fabric returns, straight from the pins
  input  logic [7:0]   fab_credit_valid,
  input  logic [23:0]  fab_credit_prio,
  input  logic [31:0]  fab_credit_cells,

  // register access
  input  logic         credit_write,
  input  logic [5:0]   credit_index,
  input  logic [9:0]   credit_write_value,
  input  logic [9:0]   credit_write_mask,
  output logic [9:0]   credit_read_count,
  output logic         credit_read_enabled,
  output logic [63:0]  write_hit,
  output logic [9:0]   write_count,

  // schedulers, eight priorities per port
  input  logic [63:0]  reserve_select,
  output logic [7:0]   reserve_ok,
  output logic [79:0]  reserve_cells,
  input  logic [63:0]  refund_select,
  input  logic [79:0]  refund_cells,
  output logic [639:0] credit_count
);

  localparam logic [9:0] COUNT_MAX = 10'd1023;

  // Return pin registers
  logic [7:0]  return_valid_pin;
  logic [23:0] return_prio_pin;
  logic [31:0] return_cells_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_pin <= 8'd0;
    end else begin
      return_valid_pin <= fab_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_prio_pin  <= fab_credit_prio;
    return_cells_pin <= fab_credit_cells;
  end

  // Return decode
  logic [63:0] return_hit;
  logic [31:0] return_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_hit <= 64'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        for (int q = 0; q < 8; q++) begin
          return_hit[k*8 + q] <= return_valid_pin[k]
                                 && return_prio_pin[k*3 +: 3] == 3'(q)
                                 && return_cells_pin[k*4 +: 4] != 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    return_cells <= return_cells_pin;
  end

  // Register write decode
  logic [9:0]  write_value;
  logic [9:0]  write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= 64'd0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        write_hit[i] <= credit_write && credit_index == 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (credit_write) begin
      write_value <= credit_write_value;
      write_mask  <= credit_write_mask;
    end
  end

  // The lanes that a write leaves out keep the count seen when it was decoded
  assign write_count = (credit_read_count & ~write_mask) | (write_value & write_mask);

  // Reservation
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reserve_ok[k]             = write_hit[k*8 +: 8] == 8'd0;
      reserve_cells[k*10 +: 10] = 10'd0;
      for (int q = 0; q < 8; q++) begin
        if (reserve_select[k*8 + q]) begin
          reserve_cells[k*10 +: 10] = credit_count[(k*8 + q)*10 +: 10];
        end
      end
    end
  end

  // Counts
  logic [63:0] returns_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returns_enabled <= 64'd0;
    end else begin
      returns_enabled <= returns_enabled | write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        for (int q = 0; q < 8; q++) begin
          logic [9:0]  count;
          logic [9:0]  base;
          logic [3:0]  returned;
          logic [9:0]  refunded;
          logic [10:0] sum;
          count    = credit_count[(k*8 + q)*10 +: 10];
          base     = reserve_select[k*8 + q] ? 10'd0 : count;
          returned = (return_hit[k*8 + q] && returns_enabled[k*8 + q]) ? return_cells[k*4 +: 4] : 4'd0;
          refunded = refund_select[k*8 + q] ? refund_cells[k*10 +: 10] : 10'd0;
          sum      = {1'b0, base} + {7'd0, returned} + {1'b0, refunded};
          if (write_hit[k*8 + q]) begin
            credit_count[(k*8 + q)*10 +: 10] <= 10'd0;
          end else if (sum[10]) begin
            credit_count[(k*8 + q)*10 +: 10] <= COUNT_MAX;
          end else begin
            credit_count[(k*8 + q)*10 +: 10] <= sum[9:0];
          end
        end
      end
    end
  end

  // Register read
  logic [63:0][9:0] count_by_index;

  assign count_by_index = credit_count;

  always_ff @(posedge clk) begin
    credit_read_count   <= count_by_index[credit_index];
    credit_read_enabled <= returns_enabled[credit_index];
  end

endmodule
