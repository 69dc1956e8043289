# ============================================================================
# layout_image.tcl
# Picture of a stage database for the run records
# ============================================================================

source [file join [file dirname [info script]] pd_load.tcl]

set stage [env_or_default IRC_IMAGE_STAGE 8_place]
set image [env_or_default IRC_IMAGE $pd_dir/$stage.png]

read_db $pd_dir/$stage.odb

# The viewer leaves out cells narrower than a few pixels, so the picture is
# drawn large and then scaled down to a small palette image. Supply straps
# would hide the cells at this scale.
set drawing $pd_dir/$stage.full.png
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $drawing
exec convert $drawing -resize 800x -colors 16 $image
file delete $drawing
puts "Wrote $image"
