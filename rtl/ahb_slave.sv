// AHB-Lite slave of the register map
//
// The address phase is decoded into a registered data-phase state, and every
// AHB output follows from registers, so no AHB input reaches an output in the
// same cycle. Core register and result reads wait for the host bridge, and
// writes of the shadow registers or COMMIT wait while a commit is pending.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register file
  output logic        register_write,
  output logic [3:0]  register_address,
  output logic [31:0] register_write_data,
  output logic [3:0]  register_read_address,
  input  logic [31:0] register_read_data,

  // Host bridge, fabric side
  input  logic        commit_pending,
  input  logic        core_in_reset,
  output logic        core_read_start,
  output logic [9:0]  core_read_address,
  input  logic        core_read_done,
  input  logic [31:0] core_read_data
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_WRITE,
    PHASE_CORE_WAIT,
    PHASE_CORE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [3:0] index;
  logic       to_register;
  logic       waits_on_commit;
  logic       needs_core;

  // Address phase decode
  logic       transfer;
  logic       word_access;
  logic       in_result;
  logic       in_fabric;
  logic       in_core;
  logic [3:0] address_index;
  logic       address_shadow;
  logic       address_commit;
  phase_t     phase_start;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign address_index = ahb_haddr[5:2];
  assign in_result = ahb_haddr[11];
  assign in_fabric = ahb_haddr[11:6] == 6'd0;

  // Core registers 0x040 to 0x054 and 0x060 to 0x06C
  assign in_core = ahb_haddr[11:6] == 6'd1 && (address_index <= 4'd5 || address_index[3:2] == 2'b10);

  // INT_LENGTH, DELAY0 to 3, SLOPE0 to 3
  assign address_shadow = in_fabric && (address_index == 4'd1 || (address_index >= 4'd4 && address_index <= 4'd11));
  assign address_commit = in_fabric && address_index == 4'd12;

  always_comb begin
    if (!word_access) begin
      phase_start = PHASE_ERROR_FIRST;
    end else if (in_result || in_core) begin
      if (ahb_hwrite || core_in_reset) begin
        phase_start = PHASE_ERROR_FIRST;
      end else begin
        phase_start = PHASE_CORE_WAIT;
      end
    end else if (ahb_hwrite) begin
      if (address_commit && core_in_reset) begin
        phase_start = PHASE_ERROR_FIRST;
      end else begin
        phase_start = PHASE_WRITE;
      end
    end else begin
      phase_start = PHASE_READ;
    end
  end

  // Data phase response
  always_comb begin
    case (phase)
      PHASE_WRITE: ahb_hreadyout = !(waits_on_commit && commit_pending) && !(needs_core && core_in_reset);
      PHASE_CORE_WAIT: ahb_hreadyout = 1'b0;
      PHASE_ERROR_FIRST: ahb_hreadyout = 1'b0;
      default: ahb_hreadyout = 1'b1;
    endcase
  end

  assign ahb_hresp = phase == PHASE_ERROR_FIRST || phase == PHASE_ERROR_SECOND;

  always_comb begin
    if (phase == PHASE_READ && to_register) begin
      ahb_hrdata = register_read_data;
    end else if (phase == PHASE_CORE_DONE) begin
      ahb_hrdata = core_read_data;
    end else begin
      ahb_hrdata = '0;
    end
  end

  // Next data phase
  always_comb begin
    case (phase)
      PHASE_CORE_WAIT: begin
        if (core_in_reset) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (core_read_done) begin
          phase_next = PHASE_CORE_DONE;
        end else begin
          phase_next = PHASE_CORE_WAIT;
        end
      end
      PHASE_ERROR_FIRST: phase_next = PHASE_ERROR_SECOND;
      default: begin
        if (!ahb_hreadyout && needs_core && core_in_reset) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (!ahb_hreadyout) begin
          phase_next = phase;
        end else if (transfer) begin
          phase_next = phase_start;
        end else begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  assign core_read_start = ahb_hreadyout && transfer && phase_start == PHASE_CORE_WAIT;
  assign core_read_address = ahb_haddr[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      index <= '0;
      to_register <= 1'b0;
      waits_on_commit <= 1'b0;
      needs_core <= 1'b0;
    end else begin
      phase <= phase_next;
      if (ahb_hreadyout && transfer) begin
        index <= address_index;
        to_register <= in_fabric;
        waits_on_commit <= address_shadow || address_commit;
        needs_core <= address_commit;
      end
    end
  end

  // Register file access
  assign register_write = phase == PHASE_WRITE && ahb_hreadyout && to_register;
  assign register_address = index;
  assign register_write_data = ahb_hwdata;
  assign register_read_address = index;

endmodule
