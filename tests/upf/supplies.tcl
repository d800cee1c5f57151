# Supply of every cell in the layout
read_db $::env(UPF_DB)
set file [open $::env(UPF_SUPPLIES) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set power -
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            set power [[$iterm getNet] getName]
        }
    }
    regsub -all {\\(.)} [$inst getName] {\1} name
    puts $file "$name $power"
    incr count
}
close $file
puts "Supplies of $count instances written to $::env(UPF_SUPPLIES)"
