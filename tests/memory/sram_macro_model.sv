module sram_macro_model #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  input  logic                    A_DLY,
  output logic [63:0]             A_DOUT,
  input  logic [63:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]             A_BIST_DIN,
  input  logic [63:0]             A_BIST_BM
);

  typedef enum int {
    NO_FAULT,
    STUCK_AT,
    TRANSITION,
    ADDRESS_NONE,
    ADDRESS_MULTIPLE,
    ADDRESS_OTHER,
    COUPLING_INVERSION,
    COUPLING_IDEMPOTENT,
    COUPLING_STATE,
    OPEN_PIN
  } fault_class_t;

  typedef enum int {
    PIN_ADDR,
    PIN_DIN,
    PIN_BM,
    PIN_WEN,
    PIN_REN,
    PIN_MEN
  } pin_t;

  fault_class_t fault = NO_FAULT;
  int   word;
  int   bit_index;
  int   value;
  bit   rising;
  int   address;
  int   other;
  int   aggressor_word;
  int   aggressor_bit;
  int   victim_word;
  int   victim_bit;
  int   state;
  pin_t pin;
  int   pin_index;

  logic [63:0] memory [WORDS];
  logic [63:0] read_data = '0;

  assign A_DOUT = read_data;

  // A fault applies only where the instance path holds +fault_macro as a whole element, which also matches an
  // escaped netlist name (\u_fb_bank1.u_macro).
  function automatic bit path_holds(string path, string name);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      bit before_ok;
      bit after_ok;
      if (path.substr(start, start + name.len() - 1) != name)
        continue;
      before_ok = start == 0 || path[start - 1] == "." || path[start - 1] == "\\";
      after_ok = start + name.len() == path.len() || path[start + name.len()] == "." ||
                 path[start + name.len()] == " ";
      if (before_ok && after_ok)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int number(string key, int low, int high);
    int result;
    if (!$value$plusargs({"fault_", key, "=%d"}, result))
      $fatal(1, "fault model %m: +fault_%s missing", key);
    if (result < low || result > high)
      $fatal(1, "fault model %m: +fault_%s=%0d outside %0d to %0d", key, result, low, high);
    return result;
  endfunction

  function automatic bit direction_up();
    string direction;
    if (!$value$plusargs("fault_direction=%s", direction))
      $fatal(1, "fault model %m: +fault_direction missing");
    if (direction == "up")
      return 1'b1;
    if (direction != "down")
      $fatal(1, "fault model %m: +fault_direction=%s is neither up nor down", direction);
    return 1'b0;
  endfunction

  task automatic read_coupling();
    aggressor_word = number("aggressor_word", 0, WORDS - 1);
    aggressor_bit = number("aggressor_bit", 0, 63);
    victim_word = number("victim_word", 0, WORDS - 1);
    victim_bit = number("victim_bit", 0, 63);
    if (aggressor_word == victim_word && aggressor_bit == victim_bit)
      $fatal(1, "fault model %m: aggressor and victim are the same cell");
  endtask

  task automatic read_pin();
    string name;
    if (!$value$plusargs("fault_pin=%s", name))
      $fatal(1, "fault model %m: +fault_pin missing");
    value = number("value", 0, 1);
    pin_index = 0;
    case (name)
      "A_ADDR": begin
        pin = PIN_ADDR;
        pin_index = number("index", 0, ADDRESS_BITS - 1);
      end
      "A_DIN": begin
        pin = PIN_DIN;
        pin_index = number("index", 0, 63);
      end
      "A_BM": begin
        pin = PIN_BM;
        pin_index = number("index", 0, 63);
      end
      "A_WEN": pin = PIN_WEN;
      "A_REN": pin = PIN_REN;
      "A_MEN": pin = PIN_MEN;
      default: $fatal(1, "fault model %m: +fault_pin=%s is not a functional input", name);
    endcase
  endtask

  initial begin
    string path;
    string target;
    string name;
    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", target) && path_holds(path, target)) begin
      if (!$value$plusargs("fault_class=%s", name))
        $fatal(1, "fault model %m: +fault_class missing");
      case (name)
        "stuck_at": begin
          fault = STUCK_AT;
          word = number("word", 0, WORDS - 1);
          bit_index = number("bit", 0, 63);
          value = number("value", 0, 1);
        end
        "transition": begin
          fault = TRANSITION;
          word = number("word", 0, WORDS - 1);
          bit_index = number("bit", 0, 63);
          rising = direction_up();
        end
        "address_none": begin
          fault = ADDRESS_NONE;
          address = number("address", 0, WORDS - 1);
        end
        "address_multiple", "address_other": begin
          fault = name == "address_multiple" ? ADDRESS_MULTIPLE : ADDRESS_OTHER;
          address = number("address", 0, WORDS - 1);
          other = number("other", 0, WORDS - 1);
          if (other == address)
            $fatal(1, "fault model %m: +fault_other equals +fault_address");
        end
        "coupling_inversion": begin
          fault = COUPLING_INVERSION;
          read_coupling();
          rising = direction_up();
        end
        "coupling_idempotent": begin
          fault = COUPLING_IDEMPOTENT;
          read_coupling();
          rising = direction_up();
          value = number("value", 0, 1);
        end
        "coupling_state": begin
          fault = COUPLING_STATE;
          read_coupling();
          state = number("state", 0, 1);
          value = number("value", 0, 1);
        end
        "open_pin": begin
          fault = OPEN_PIN;
          read_pin();
        end
        default: $fatal(1, "fault model %m: unknown +fault_class=%s", name);
      endcase
      $display("fault planted: %s in %s", name, path);
    end

    for (int index = 0; index < WORDS; index++)
      memory[index] = '0;
    hold_static_faults();
  end

  // cell faults
  function automatic void hold_static_faults();
    if (fault == STUCK_AT)
      memory[word][bit_index] = value[0];
    if (fault == COUPLING_STATE && memory[aggressor_word][aggressor_bit] == state[0])
      memory[victim_word][victim_bit] = value[0];
  endfunction

  // The coupling acts after the aggressor's write, so a victim in the same word loses the value just written.
  function automatic void store(int index, logic [63:0] data);
    logic [63:0] previous;
    logic [63:0] stored;
    previous = memory[index];
    stored = data;
    if (fault == TRANSITION && index == word) begin
      if (rising && !previous[bit_index] && stored[bit_index])
        stored[bit_index] = 1'b0;
      if (!rising && previous[bit_index] && !stored[bit_index])
        stored[bit_index] = 1'b1;
    end
    memory[index] = stored;

    if ((fault == COUPLING_INVERSION || fault == COUPLING_IDEMPOTENT) && index == aggressor_word &&
        previous[aggressor_bit] != stored[aggressor_bit] && stored[aggressor_bit] == rising) begin
      if (fault == COUPLING_INVERSION)
        memory[victim_word][victim_bit] = !memory[victim_word][victim_bit];
      else
        memory[victim_word][victim_bit] = value[0];
    end
    hold_static_faults();
  endfunction

  // address decoder
  function automatic int decode(int request, output int first, output int second);
    first = request;
    second = request;
    if (request != address)
      return 1;
    case (fault)
      ADDRESS_NONE: return 0;
      ADDRESS_MULTIPLE: begin
        second = other;
        return 2;
      end
      ADDRESS_OTHER: begin
        first = other;
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  // Reading no word leaves the precharged bit lines high, and two words read together give the AND of both.
  function automatic logic [63:0] fetch(int request);
    int first;
    int second;
    case (decode(request, first, second))
      0: return '1;
      1: return memory[first];
      default: return memory[first] & memory[second];
    endcase
  endfunction

  // port selection and open pins
  wire access_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge access_clock) begin
    logic                    enable;
    logic                    write;
    logic                    read;
    logic [ADDRESS_BITS-1:0] request;
    logic [63:0]             data;
    logic [63:0]             mask;
    int                      count;
    int                      first;
    int                      second;

    enable = A_MEN;
    write = A_WEN;
    read = A_REN;
    request = A_ADDR;
    data = A_DIN;
    mask = A_BM;
    if (fault == OPEN_PIN)
      case (pin)
        PIN_ADDR: request[pin_index] = value[0];
        PIN_DIN: data[pin_index] = value[0];
        PIN_BM: mask[pin_index] = value[0];
        PIN_WEN: write = value[0];
        PIN_REN: read = value[0];
        PIN_MEN: enable = value[0];
      endcase
    if (A_BIST_EN) begin
      enable = A_BIST_MEN;
      write = A_BIST_WEN;
      read = A_BIST_REN;
      request = A_BIST_ADDR;
      data = A_BIST_DIN;
      mask = A_BIST_BM;
    end

    if (enable && write) begin
      count = decode(int'(request), first, second);
      if (count > 0)
        store(first, (memory[first] & ~mask) | (data & mask));
      if (count > 1)
        store(second, (memory[second] & ~mask) | (data & mask));
      if (read)
        read_data <= fetch(int'(request));
    end else if (enable && read) begin
      read_data <= fetch(int'(request));
    end
  end

endmodule
