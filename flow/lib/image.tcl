# Layout picture

# Save a picture of the placement, a given number of pixels tall, with the
# supply nets hidden
proc save_layout_image {path {pixels 800}} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / double($pixels)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
  puts "image: $path"
}
