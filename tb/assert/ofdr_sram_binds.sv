// Collision checker bound into every two-port memory wrapper

bind ofdr_sram_2p512x32 ofdr_sram_collision_check #(
  .ADDRESS_WIDTH (9)
) u_collision_check (
  .clk           (clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .read_enable   (read_enable),
  .read_address  (read_address)
);

bind ofdr_sram_2p256x32 ofdr_sram_collision_check #(
  .ADDRESS_WIDTH (8)
) u_collision_check (
  .clk           (clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .read_enable   (read_enable),
  .read_address  (read_address)
);
