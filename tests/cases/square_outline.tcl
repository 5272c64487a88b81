# ============================================================================
# square_outline.tcl : placed copy with a rectangular die or core
# ============================================================================
# Run as: CHECK_DB=placed.odb FAULT_DB=copy.odb OUTLINE_FAULT=die|core openroad -exit square_outline.tcl
# The notch is filled in, either in the die outline or in the core only.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

switch $::env(OUTLINE_FAULT) {
  die {
    set box [$block getDieArea]
    $block setDieArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  core {
    set box [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  default { error "square_outline: OUTLINE_FAULT must be die or core" }
}
puts "$::env(OUTLINE_FAULT) outline made rectangular"
write_db $::env(FAULT_DB)
