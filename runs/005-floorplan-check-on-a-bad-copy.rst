Floorplan check on a perturbed copy
===================================

``flow/check_floorplan.py`` was run on a copy of the placed bank in which one
macro was turned and one pin moved, to see it fail. The copy was written with
this script, run as ``openroad -python -exit perturb.py`` from the repository
root::

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, "build/flow/tc_bank/results/asap7/tc_bank/base/3_place.odb")
    block = db.getChip().getBlock()
    macro = block.findInst("u_sram0/u_macro")
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    macro.setPlacementStatus("LOCKED")
    pin = block.findBTerm("rd0_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    layer, height = box.getTechLayer(), box.yMax() - box.yMin()
    odb.dbBox.destroy(box)
    right = block.getDieArea().xMax()
    odb.dbBox_create(pin, layer, right - 84, 40000, right, 40000 + height)
    odb.write_db(db, "build/flow/tc_bank/perturbed.odb")

The check then reported the turned macro three ways and the pin on the wrong
side, and exited with status 1::

    FAIL   macro overlaps               u_sram0/u_macro/u_sram1/u_macro
    FAIL   bank macro orientation       R0 R0 MY R0
    FAIL   bank macro spacing           one row True, gaps -6.68 0.00 10.04 um
    FAIL   pin sides                    rd0_valid:east
    check_floorplan tc_bank: FAIL macro overlaps bank macro orientation bank macro spacing pin sides

The same command on the unchanged database passes every item. The keep-out
items were not perturbed, since only the top has a keep-out and the top was not
placed yet.
