# Speed grade named by SARDOAL_GRADE, the 1.0625 GHz grade when it is unset
if {[info exists ::env(SARDOAL_GRADE)]} {
  set sardoal_grade $::env(SARDOAL_GRADE)
} else {
  set sardoal_grade 1062
}
source [file join [file dirname [file normalize [info script]]] grade_$sardoal_grade.tcl]
