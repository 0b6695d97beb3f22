# Physical design settings

# outline
set ::pnr(utilization)      0.47
set ::pnr(aspect)           1.6
# Die edge to core edge: 8 rows and 45 M4 pitches, so core rows, M4 tracks and macro pins line up.
set ::pnr(core_margin)      2.16
set ::pnr(height_step)      2.16
set ::pnr(width_step)       0.432

# lane tiles
set ::pnr(tile_channel)     12.0
set ::pnr(tile_channel_min) 8.0
set ::pnr(tile_span)        0.60
set ::pnr(halo)             2.0
set ::pnr(geometry_master)  fakeram_256x64
set ::pnr(buffer_master)    fakeregfile_64x64

# routing
set ::pnr(min_layer)        M2
set ::pnr(max_layer)        M7
set ::pnr(min_clock_layer)  M4
# A third of the M7 tracks is left to the chip's fabric: tracks 0 to 27 of every 84, counted from the
# die's first track, a 1.792 um band every 5.376 um. The supply stacks from M5 to M8 stand between the
# bands, because pdngen drops every stack whose strap crossing touches a reserved track, and with every
# third track reserved no 0.12 um crossing is free.
set ::pnr(reserved_layer)   M7
set ::pnr(reserved_period)  84
set ::pnr(reserved_tracks)  28

# taps
set ::pnr(tap_distance)     25

# placement
set ::pnr(place_density)    0.60
set ::pnr(flop_padding)     1

# scan
set ::pnr(scan_chains)      16
set ::pnr(scan_core_clock)  clk
set ::pnr(scan_apb_clock)   pclk
set ::pnr(scan_apb_chain)   15
set ::pnr(scan_enable)      scan_en
set ::pnr(async_ports)      {rst_n presetn}

set ::pnr(threads)          8
# The detailed router alone runs on more threads: it takes most of the run, and nothing else
# of the flow runs beside it.
set ::pnr(route_threads)    12
