module frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pt_valid,
  input  logic        pt_keep,
  input  logic        pt_last,
  input  logic [8:0]  pt_count,
  input  logic [15:0] pt_x,
  input  logic [15:0] pt_y,
  input  logic [15:0] pt_z,

  input  logic        frame_open,
  output logic        frame_grant,
  output logic [2:0]  fs_free,

  output logic        div_start,
  output logic [23:0] div_sum_x,
  output logic [23:0] div_sum_y,
  output logic [23:0] div_sum_z,
  output logic [8:0]  div_points,
  input  logic        div_done,
  input  logic [15:0] div_cx,
  input  logic [15:0] div_cy,
  input  logic [15:0] div_cz,

  output logic        fr_ready,
  output logic [8:0]  fr_points,
  output logic [8:0]  fr_hits,
  output logic [15:0] fr_cx,
  output logic [15:0] fr_cy,
  output logic [15:0] fr_cz,
  input  logic        rd_start,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [47:0] rd_point,
  input  logic        rd_done,

  output logic        fs_busy
);

  // assertions judge only from the first reset on, since the reset synchronizer
  // starts in any state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int BUFFERS = 4;
  localparam int RAM_LATENCY = 2;
  // rd_valid and rd_point follow rd_en by this many cycles
  localparam int RD_LATENCY = RAM_LATENCY + 1;

  typedef enum logic [1:0] {
    EMPTY,
    CLOSED,
    KNOWN,
    READING
  } buffer_state_t;

  logic gclk;
  logic gate_enable;

  buffer_state_t state [BUFFERS];
  logic [1:0]    write_buffer;
  logic [1:0]    divide_buffer;
  logic [1:0]    read_buffer;
  logic [2:0]    used_count;
  logic          dividing;

  logic        write_point;
  logic        close_frame;
  logic [8:0]  write_count;
  logic [23:0] sum_x;
  logic [23:0] sum_y;
  logic [23:0] sum_z;
  logic [23:0] next_x;
  logic [23:0] next_y;
  logic [23:0] next_z;
  logic [23:0] close_x;
  logic [23:0] close_y;
  logic [23:0] close_z;
  logic [8:0]  close_points;

  // first moments until divided, then the centroid in the low 16 bits
  logic [23:0] record_x [BUFFERS];
  logic [23:0] record_y [BUFFERS];
  logic [23:0] record_z [BUFFERS];
  logic [8:0]  record_points [BUFFERS];
  logic [8:0]  record_hits [BUFFERS];

  logic [BUFFERS-1:0] buffer_write;
  logic [BUFFERS-1:0] buffer_read;
  logic [7:0]         buffer_addr [BUFFERS];
  logic [47:0]        write_data;
  // the top 16 bits of a word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0]        buffer_rdata [BUFFERS];
  // verilator lint_on UNUSEDSIGNAL

  logic [RD_LATENCY-1:0] read_pending;
  logic [1:0]            read_source [RAM_LATENCY];

  // events
  assign write_point = pt_valid & pt_keep;
  assign close_frame = pt_valid & pt_last;
  assign div_start   = ~dividing & (state[divide_buffer] == CLOSED);

  // unit clock
  assign gate_enable = write_point | close_frame | frame_open | div_start | div_done
                       | rd_start | rd_en | rd_done | (|read_pending) | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // reservations
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      used_count <= 3'd0;
    end else if (frame_open && !rd_done) begin
      used_count <= used_count + 3'd1;
    end else if (rd_done && !frame_open) begin
      used_count <= used_count - 3'd1;
    end
  end

  assign frame_grant = (used_count != 3'(BUFFERS));
  assign fs_free     = 3'(BUFFERS) - used_count;

  // buffer rotation
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer  <= 2'd0;
      divide_buffer <= 2'd0;
      read_buffer   <= 2'd0;
      dividing      <= 1'b0;
      for (int i = 0; i < BUFFERS; i++) begin
        state[i] <= EMPTY;
      end
    end else begin
      if (close_frame) begin
        write_buffer <= write_buffer + 2'd1;
      end
      if (div_start) begin
        dividing <= 1'b1;
      end else if (div_done) begin
        dividing      <= 1'b0;
        divide_buffer <= divide_buffer + 2'd1;
      end
      if (rd_done) begin
        read_buffer <= read_buffer + 2'd1;
      end
      for (int i = 0; i < BUFFERS; i++) begin
        if (close_frame && write_buffer == 2'(i)) begin
          state[i] <= CLOSED;
        end
        if (div_done && divide_buffer == 2'(i)) begin
          state[i] <= KNOWN;
        end
        if (rd_start && read_buffer == 2'(i)) begin
          state[i] <= READING;
        end
        if (rd_done && read_buffer == 2'(i)) begin
          state[i] <= EMPTY;
        end
      end
    end
  end

  // first moments of the frame being filled
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 9'd0;
    end else if (close_frame) begin
      write_count <= 9'd0;
    end else if (write_point) begin
      write_count <= write_count + 9'd1;
    end
  end

  assign next_x = ((write_count == 9'd0) ? 24'd0 : sum_x) + {8'd0, pt_x};
  assign next_y = ((write_count == 9'd0) ? 24'd0 : sum_y) + {8'd0, pt_y};
  assign next_z = ((write_count == 9'd0) ? 24'd0 : sum_z) + {8'd0, pt_z};

  always_ff @(posedge gclk) begin
    if (write_point) begin
      sum_x <= next_x;
      sum_y <= next_y;
      sum_z <= next_z;
    end
  end

  // a closing hit beyond the 256th point is not kept
  assign close_x      = pt_keep ? next_x : sum_x;
  assign close_y      = pt_keep ? next_y : sum_y;
  assign close_z      = pt_keep ? next_z : sum_z;
  assign close_points = pt_keep ? write_count + 9'd1 : write_count;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (close_frame && write_buffer == 2'(i)) begin
        record_x[i]      <= close_x;
        record_y[i]      <= close_y;
        record_z[i]      <= close_z;
        record_points[i] <= close_points;
        record_hits[i]   <= pt_count;
      end else if (div_done && divide_buffer == 2'(i)) begin
        record_x[i][15:0] <= div_cx;
        record_y[i][15:0] <= div_cy;
        record_z[i][15:0] <= div_cz;
      end
    end
  end

  // divider operands, held until div_done
  assign div_sum_x  = record_x[divide_buffer];
  assign div_sum_y  = record_y[divide_buffer];
  assign div_sum_z  = record_z[divide_buffer];
  assign div_points = record_points[divide_buffer];

  // head frame
  assign fr_ready  = (state[read_buffer] == KNOWN);
  assign fr_points = record_points[read_buffer];
  assign fr_hits   = record_hits[read_buffer];
  assign fr_cx     = record_x[read_buffer][15:0];
  assign fr_cy     = record_y[read_buffer][15:0];
  assign fr_cz     = record_z[read_buffer][15:0];

  // memory ports
  assign write_data = {pt_z, pt_y, pt_x};

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      buffer_write[i] = write_point & (write_buffer == 2'(i));
      buffer_read[i]  = rd_en & (read_buffer == 2'(i));
      buffer_addr[i]  = buffer_write[i] ? write_count[7:0] : rd_addr;
    end
  end

  frame_ram u_frame_ram0 (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (buffer_write[0] | buffer_read[0]),
    .wen     (buffer_write[0]),
    .addr    (buffer_addr[0]),
    .wdata   (write_data),
    .rdata   (buffer_rdata[0])
  );

  frame_ram u_frame_ram1 (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (buffer_write[1] | buffer_read[1]),
    .wen     (buffer_write[1]),
    .addr    (buffer_addr[1]),
    .wdata   (write_data),
    .rdata   (buffer_rdata[1])
  );

  frame_ram u_frame_ram2 (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (buffer_write[2] | buffer_read[2]),
    .wen     (buffer_write[2]),
    .addr    (buffer_addr[2]),
    .wdata   (write_data),
    .rdata   (buffer_rdata[2])
  );

  frame_ram u_frame_ram3 (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (buffer_write[3] | buffer_read[3]),
    .wen     (buffer_write[3]),
    .addr    (buffer_addr[3]),
    .wdata   (write_data),
    .rdata   (buffer_rdata[3])
  );

  // read return: the capture flops in frame_ram, then the buffer select
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[RD_LATENCY-2:0], rd_en};
    end
  end

  assign rd_valid = read_pending[RD_LATENCY-1];

  always_ff @(posedge gclk) begin
    if (rd_en) begin
      read_source[0] <= read_buffer;
    end
    for (int k = 1; k < RAM_LATENCY; k++) begin
      if (read_pending[k-1]) begin
        read_source[k] <= read_source[k-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pending[RAM_LATENCY-1]) begin
      rd_point <= buffer_rdata[read_source[RAM_LATENCY-1]][47:0];
    end
  end

  assign fs_busy = (used_count != 3'd0) | (|read_pending);

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!checks_on || !frame_open || frame_grant)
        else $error("frame opened without a free buffer");
      assert (!checks_on || !rd_start || fr_ready)
        else $error("pass started on a frame without a centroid");
      assert (!checks_on || !rd_en || rd_start || state[read_buffer] == READING)
        else $error("read of a buffer that no pass holds");
      assert (!checks_on || !close_frame || state[write_buffer] == EMPTY)
        else $error("frame closed into a buffer in use");
    end
  end

endmodule
