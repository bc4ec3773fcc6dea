# Scan flop replacement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin, keeping its name
# odb cannot swap masters whose pins differ, so the twin is created in the flop's place.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Join the test enable of every clock gate that synthesis tied low to scan_en
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net ne $scan_enable} {
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]
        if {![string match TIELO* [lindex $drivers 0]]} continue
        $enable disconnect
    }
    $enable connect $scan_enable
    incr joined
}
puts "scan: $joined clock gates joined to scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Report the flops that stay without scan
set plain [lmap inst [$block getInsts] {
    expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
puts "scan: [llength $plain] flops without scan: [lrange $plain 0 9]"
