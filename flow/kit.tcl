# Kit views

source [file dirname [info script]]/settings.tcl

# Read the technology, cells and SRAMs
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_sram_lefs {
    read_lef $lef
}
read_liberty $kit_cell_lib
foreach lib $kit_sram_libs {
    read_liberty $lib
}

# Convert between microns and database units
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}
