# Routed length of a net's wire in um, vias left out
proc wire_length {wire} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set total 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set total [expr {$total + max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
    }
    return [ord::dbu_to_microns $total]
}
