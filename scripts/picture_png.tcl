# Qt draws every cell edge anti-aliased, which leaves tens of thousands of colours and a PNG of several hundred kB.
# The picture is therefore saved as PPM and written again here as a PNG on the 216-colour cube.
proc png_chunk {channel type body} {
    puts -nonewline $channel [binary format I [string length $body]]$type$body[binary format I [zlib crc32 $type$body]]
}

# Cells are drawn only while a 0.27 um row is at least a pixel tall, so the resolution stays just finer than that.
proc save_picture {area png} {
    set ppm $png.ppm
    save_image -area $area -resolution 0.26 $ppm
    set channel [open $ppm rb]
    set data [read $channel]
    close $channel
    file delete $ppm
    if {![regexp {^P6\s+([0-9]+)\s+([0-9]+)\s+255\s} $data header width height]} {
        error "$ppm is not a binary PPM"
    }
    binary scan $data @[string length $header]cu* samples

    # Each row starts with filter type 0.
    set pixels ""
    set row 0
    foreach {red green blue} $samples {
        lappend row [expr {($red + 25) / 51 * 36 + ($green + 25) / 51 * 6 + ($blue + 25) / 51}]
        if {[llength $row] > $width} {
            append pixels [binary format c* $row]
            set row 0
        }
    }
    set palette ""
    for {set index 0} {$index < 216} {incr index} {
        append palette [binary format ccc [expr {$index / 36 * 51}] [expr {$index / 6 % 6 * 51}] [expr {$index % 6 * 51}]]
    }

    set channel [open $png wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    png_chunk $channel IHDR [binary format IIccccc $width $height 8 3 0 0 0]
    png_chunk $channel PLTE $palette
    png_chunk $channel IDAT [zlib compress $pixels 9]
    png_chunk $channel IEND ""
    close $channel
    puts "wrote $png, $width x $height pixels, [file size $png] bytes"
}
