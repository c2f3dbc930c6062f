// Reference model of the load/store unit: settings, bank hash, element addresses
package vlsu_model;
  import vlsu_pkg::*;

  localparam int RING_BITS = 2080;
  localparam int TILE_RING_BITS = HASH_BITS * MASK_W;
  localparam int MAX_ELEMS = 256;

  typedef logic [RING_BITS-1:0] ring_t;

  typedef struct packed {
    logic [HASH_BITS-1:0][MASK_W-1:0] mask;
    logic [BUSY_W-1:0] load_busy;
    logic [BUSY_W-1:0] store_busy;
  } settings_t;

  // settings after a core reset
  function automatic settings_t reset_settings();
    settings_t settings;
    for (int h = 0; h < HASH_BITS; h++) begin
      settings.mask[h] = reset_mask(h);
    end
    settings.load_busy = RESET_LOAD_BUSY;
    settings.store_busy = RESET_STORE_BUSY;
    return settings;
  endfunction

  function automatic settings_t random_settings();
    settings_t settings;
    for (int h = 0; h < HASH_BITS; h++) begin
      settings.mask[h] = {$urandom(), $urandom()};
    end
    settings.load_busy = BUSY_W'($urandom_range(15));
    settings.store_busy = BUSY_W'($urandom_range(15));
    return settings;
  endfunction

  // Hash bit h is the parity of addr[39:3] under mask h. The result is
  // {bank, channel}.
  function automatic logic [HASH_BITS-1:0] bank_hash(settings_t settings, logic [ADDR_W-1:0] addr);
    logic [HASH_BITS-1:0] result;
    for (int h = 0; h < HASH_BITS; h++) begin
      result[h] = ^(addr[ADDR_W-1:3] & settings.mask[h]);
    end
    return result;
  endfunction

  function automatic int busy_cycles(settings_t settings, logic store);
    return store ? int'(settings.store_busy) : int'(settings.load_busy);
  endfunction

  // ring image, every tile with the same masks
  function automatic ring_t ring_image(settings_t settings);
    ring_t image;
    image = '0;
    image[3:0] = settings.load_busy;
    image[7:4] = settings.store_busy;
    for (int t = 0; t < TILES; t++) begin
      for (int h = 0; h < HASH_BITS; h++) begin
        image[8 + TILE_RING_BITS * t + MASK_W * h +: MASK_W] = settings.mask[h];
      end
    end
    return image;
  endfunction

  // Settings that an update copies from the ring. The bench only loads images
  // with equal masks in every tile, so tile 0 stands for all of them.
  function automatic settings_t ring_settings(ring_t image);
    settings_t settings;
    settings.load_busy = image[3:0];
    settings.store_busy = image[7:4];
    for (int h = 0; h < HASH_BITS; h++) begin
      settings.mask[h] = image[8 + MASK_W * h +: MASK_W];
    end
    return settings;
  endfunction

  function automatic bit ring_tiles_equal(ring_t image);
    for (int t = 1; t < TILES; t++) begin
      if (image[8 + TILE_RING_BITS * t +: TILE_RING_BITS] != image[8 +: TILE_RING_BITS]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // command word
  function automatic command_t make_command(logic [1:0] mode, logic store, logic [1:0] size,
                                            logic [ADDR_W-1:0] base, logic [STRIDE_W-1:0] stride,
                                            int elements, logic [VREG_W-1:0] vreg,
                                            logic [TAG_W-1:0] tag);
    command_t command;
    command = '0;
    command.base = base;
    command.stride = stride;
    command.last = ELEM_W'(elements - 1);
    command.size = size;
    command.mode = mode;
    command.store = store;
    command.vreg = vreg;
    command.tag = tag;
    command.reserved = 22'($urandom());
    return command;
  endfunction

  function automatic int command_elements(command_t command);
    return int'(command.last) + 1;
  endfunction

  // Address of element e, modulo 2^40. Mode 3 is unit-stride.
  function automatic logic [ADDR_W-1:0] element_address(command_t command, int e, logic [IDX_W-1:0] index);
    logic [ADDR_W-1:0] offset;
    case (command.mode)
      MODE_STRIDED: offset = ADDR_W'(e) * command.stride;
      MODE_INDEXED: offset = ADDR_W'(index) << command.size;
      default: offset = ADDR_W'(e) << command.size;
    endcase
    return command.base + offset;
  endfunction

  // channel request word
  function automatic channel_request_t request_fields(logic [47:0] data);
    return channel_request_t'(data);
  endfunction

  // key of an expected request within one command
  function automatic logic [42:0] request_key(logic [ADDR_W-1:0] addr, logic [1:0] size, logic store);
    return {store, size, addr};
  endfunction

endpackage
